#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CHAINS = 16
MARGIN = 32

# Each port is held at one value through the capture pulse. The clocks and
# scan_in are left out, so no flop is predicted from them.
PIN_VALUES = {
    "dig_data": (56, 0x9A3C_5F06_D1E7_42),
    "dig_valid": (1, 1),
    "psel": (1, 1),
    "penable": (1, 0),
    "pwrite": (1, 1),
    "paddr": (12, 0xA5C),
    "pwdata": (32, 0x3C96_E10F),
    "res_ready": (1, 1),
    "smp_rst_n": (1, 1),
    "presetn": (1, 1),
    "test_mode": (1, 1),
    "scan_en": (1, 0),
}

SCAN_FLOPS = ("sky130_fd_sc_hd__sdfxtp_", "sky130_fd_sc_hd__sdfrtp_", "sky130_fd_sc_hd__sdfstp_")
BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__bufbuf_",
           "sky130_fd_sc_hd__dlygate", "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__clkdlybuf")
INVERTERS = ("sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkinv_", "sky130_fd_sc_hd__bufinv_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}


class InputError(Exception):
    pass


# NETLIST
def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char in "(){},.;":
            yield char
            position += 1
        else:
            end = position
            while end < length and not text[end].isspace() and text[end] not in "(){},;":
                end += 1
            yield text[position:end]
            position = end


def read_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    if stream[:1] != ["module"]:
        raise InputError(f"{path}: no module at the start")
    top = stream[1]
    at = stream.index(";") + 1
    inputs = set()
    cells = {}
    while at < len(stream):
        word = stream[at]
        if word == "endmodule":
            break
        statement_end = stream.index(";", at)
        statement = stream[at:statement_end]
        at = statement_end + 1
        if word in ("input", "output", "inout", "wire"):
            if word == "input":
                if statement[1].startswith("["):
                    high, low = statement[1][1:-1].split(":")
                    for bit in range(int(low), int(high) + 1):
                        inputs.add(f"{statement[2]}[{bit}]")
                else:
                    inputs.add(statement[1])
            continue
        cell, name = statement[0], statement[1]
        if statement[2] != "(" or statement[-1] != ")":
            raise InputError(f"{path}: cannot read the instance {name}")
        pins = {}
        item = 3
        while item < len(statement) - 1:
            if statement[item] == ",":
                item += 1
                continue
            if statement[item] != "." or statement[item + 2] != "(":
                raise InputError(f"{path}: cannot read a pin of {name}")
            pin = statement[item + 1]
            close = item + 3
            depth = 1
            while depth:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                close += 1
            value = statement[item + 3:close - 1]
            pins[pin] = value[0] if len(value) == 1 else None
            item = close
        cells[name] = (cell, pins)
    return top, inputs, cells


def net_drivers(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net is not None:
                drivers[net] = (name, pin)
    return drivers


def is_scan_flop(cell):
    return cell.startswith(SCAN_FLOPS)


# Follows a net back through buffers and inverters to the first other driver.
def trace_back(net, cells, drivers, inputs):
    inverted = 0
    for _ in range(64):
        if net in inputs:
            return ("pin", net, inverted)
        if net not in drivers:
            return ("undriven", net, inverted)
        name, pin = drivers[net]
        cell, pins = cells[name]
        if cell.startswith(BUFFERS):
            net = pins.get("A")
        elif cell.startswith(INVERTERS):
            net = pins.get("A")
            inverted ^= 1
        else:
            return ("cell", (name, pin), inverted)
    return ("deep", net, inverted)


# CHAIN LIST
def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: expected chain, position, instance and clock root")
        try:
            chain, position = int(fields[0]), int(fields[1])
        except ValueError:
            raise InputError(f"{path}:{number}: chain and position must be integers") from None
        chains.setdefault(chain, []).append((position, fields[2], fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        raise InputError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    ordered = {}
    roots = set()
    for chain, members in chains.items():
        members.sort()
        positions = [position for position, _, _ in members]
        if positions != list(range(len(members))):
            raise InputError(f"{path}: chain {chain} positions are not 0 to {len(members) - 1}")
        ordered[chain] = [name for _, name, _ in members]
        roots.update(root for _, _, root in members)
    return ordered, roots


# PATTERNS
# A walking one leads, so the first 1 at scan_out shows the exact length,
# then 0011 and 01 runs, then a 16-bit LFSR seeded by the chain number so
# that crossed chains differ.
def load_pattern(chain, length):
    bits = [1, 0, 0, 0]
    bits += [0, 0, 1, 1] * 4
    bits += [0, 1] * 8
    state = (0xACE1 + 0x1F35 * chain) & 0xFFFF or 1
    while len(bits) < length:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:length]


def pin_bits():
    values = {}
    for port, (width, value) in PIN_VALUES.items():
        if width == 1:
            values[port] = value & 1
        else:
            for bit in range(width):
                values[f"{port}[{bit}]"] = (value >> bit) & 1
    return values


# CAPTURE PREDICTION
# A flop is predicted when its clock comes from a chain root through buffers
# alone, since every root passes one functional pulse in capture with the
# full-rate gate forced on, and its D comes through buffers and inverters
# from a tie cell, a held port or another scan flop. Flops behind the unit
# clock gates are left out, because their enables come from the loaded state.
def predict_capture(cells, inputs, loaded, roots):
    drivers = net_drivers(cells)
    pins_held = pin_bits()
    root_cells = {root.rsplit("/", 1)[0] for root in roots if "/" in root}
    predicted = {}
    kinds = {"tie": 0, "port": 0, "flop": 0}
    for name in loaded:
        cell, pins = cells[name]
        clock = trace_back(pins.get("CLK"), cells, drivers, inputs)
        if clock[0] != "cell" or clock[1][0] not in root_cells or clock[2]:
            continue
        source, where, inverted = trace_back(pins.get("D"), cells, drivers, inputs)
        value = None
        if source == "pin" and where in pins_held:
            value = pins_held[where]
            kind = "port"
        elif source == "cell":
            driver_name, driver_pin = where
            driver_cell = cells[driver_name][0]
            if driver_cell.startswith("sky130_fd_sc_hd__conb_"):
                value = 1 if driver_pin == "HI" else 0
                kind = "tie"
            elif is_scan_flop(driver_cell) and driver_pin == "Q" and driver_name in loaded:
                value = loaded[driver_name]
                kind = "flop"
        if value is not None:
            predicted[name] = value ^ inverted
            kinds[kind] += 1
    return predicted, kinds


# OUTPUT
def mem_row(bits):
    return "".join("x" if bit is None else str(bit) for bit in reversed(bits))


def escaped(name):
    return "\\" + name + " "


def write_bench(out_dir, chains, loaded, predicted, kinds, netlist, chain_list):
    out_dir.mkdir(parents=True, exist_ok=True)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    longest = max(lengths)
    cycles = longest + MARGIN
    patterns = [load_pattern(chain, cycles) for chain in range(CHAINS)]
    flops = [name for chain in range(CHAINS) for name in chains[chain]]

    load_in = [mem_row([patterns[chain][cycle] for chain in range(CHAINS)]) for cycle in range(cycles)]
    load_out = []
    for cycle in range(1, cycles + 1):
        row = []
        for chain in range(CHAINS):
            first = cycle - lengths[chain]
            row.append(patterns[chain][first] if first >= 0 else None)
        load_out.append(mem_row(row))

    unload_out = []
    for sample in range(longest):
        row = []
        for chain in range(CHAINS):
            position = lengths[chain] - 1 - sample
            row.append(predicted.get(chains[chain][position]) if position >= 0 else None)
        unload_out.append(mem_row(row))

    changed = sum(1 for name, value in predicted.items() if value != loaded[name])
    files = {
        "load_in.mem": load_in,
        "load_out.mem": load_out,
        "load_state.mem": [str(loaded[name]) for name in flops],
        "unload_out.mem": unload_out,
    }
    for file_name, rows in files.items():
        (out_dir / file_name).write_text("\n".join(rows) + "\n")
    index_rows = ["# index\tchain\tposition\tinstance"]
    index = 0
    for chain in range(CHAINS):
        for position, name in enumerate(chains[chain]):
            index_rows.append(f"{index}\t{chain}\t{position}\t{name}")
            index += 1
    (out_dir / "flops.txt").write_text("\n".join(index_rows) + "\n")

    lines = [
        f"// Written by tests/scan_shift/make_bench.py from {netlist} and {chain_list}.",
        f"localparam integer CHAINS = {CHAINS};",
        f"localparam integer FLOPS = {len(flops)};",
        f"localparam integer LONGEST = {longest};",
        f"localparam integer LOAD_CYCLES = {cycles};",
        f"localparam integer PREDICTED = {len(predicted)};",
        f"localparam integer PREDICTED_TIE = {kinds['tie']};",
        f"localparam integer PREDICTED_PORT = {kinds['port']};",
        f"localparam integer PREDICTED_FLOP = {kinds['flop']};",
        f"localparam integer PREDICTED_CHANGE = {changed};",
        "localparam [CHAINS*16-1:0] CHAIN_LENGTHS = {"
        + ", ".join(f"16'd{length}" for length in reversed(lengths)) + "};",
    ]
    for port, (width, value) in PIN_VALUES.items():
        lines.append(f"localparam [{width - 1}:0] HOLD_{port.upper()} = {width}'h{value:x};")
    for file_name in files:
        label = file_name.split(".")[0].upper()
        lines.append(f'localparam FILE_{label} = "{(out_dir / file_name).absolute()}";')
    lines.append("wire [FLOPS-1:0] flop_q;")
    for index, name in enumerate(flops):
        lines.append(f"assign flop_q[{index}] = dut.{escaped(name)}.Q;")
    (out_dir / "scan_shift_data.vh").write_text("\n".join(lines) + "\n")
    return lengths, changed


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench data for a netlist and its chain list.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    try:
        top, inputs, cells = read_netlist(args.netlist)
        chains, roots = read_chains(args.chains)
        listed = [name for chain in range(CHAINS) for name in chains[chain]]
        netlist_flops = {name for name, (cell, _) in cells.items() if is_scan_flop(cell)}
        missing = [name for name in listed if name not in cells]
        if missing:
            raise InputError(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")
        not_flops = [name for name in listed if name not in netlist_flops]
        if not_flops:
            raise InputError(f"{len(not_flops)} listed instances are not scan flops, first {not_flops[0]}")
        if len(set(listed)) != len(listed):
            raise InputError("a flop is listed twice")
        unlisted = sorted(netlist_flops - set(listed))
        if unlisted:
            raise InputError(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    except (InputError, OSError, IndexError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}", file=sys.stderr)
        return 1

    cycles = max(len(members) for members in chains.values()) + MARGIN
    loaded = {}
    for chain in range(CHAINS):
        pattern = load_pattern(chain, cycles)
        for position, name in enumerate(chains[chain]):
            loaded[name] = pattern[cycles - 1 - position]
    predicted, kinds = predict_capture(cells, inputs, loaded, roots)
    lengths, changed = write_bench(Path(args.out), chains, loaded, predicted, kinds,
                                   args.netlist, args.chains)
    print(f"bench for {top}: {len(listed)} flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(predicted)} capture values predicted ({kinds['tie']} tie, {kinds['port']} port, "
          f"{kinds['flop']} flop), {changed} of them differ from the loaded bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
