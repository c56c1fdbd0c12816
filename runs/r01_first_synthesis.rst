Run 01: first synthesis of the full RTL
=======================================

Synthesis of every unit at the specification's size, at the slow corner
(ss_100C_1v60) with the SRAMs' typical views, from ``make synth``.

.. code-block:: text

   cells 40421
   area 2457935.068
   worst slack -3.1720
   slacks are by ideal clocks and wires by fan-out alone, before any repair

The 40,421 cells include the eight macros and 5,956 registers. The standard
cells cover 0.37 mm2, against the plan's estimate of 0.5 mm2. The worst
slack above is the synthesis tool's own figure before buffering; its layout
estimate meets 12.5 ns with 0.10 ns to spare, with the latest path in the
correction unit's CORDIC.

Cells by unit, from each unit's own synthesis at 12.5 ns:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - FFT with two engines
     - 9,358 (one butterfly datapath 3,528)
   * - correction with two CORDICs
     - 15,973 (the CORDICs about 9,200)
   * - fit with the divider
     - 4,435
   * - capture
     - 2,625
   * - results
     - 1,514
   * - sequencer, registers, gearbox, APB, clock generation
     - 2,356

Number of butterfly engines
---------------------------

We keep two engines. With one, the FFT unit loses about 4,600 cells and the
block would synthesize to about 35,800 cells, which after the tree and repair
buffers would lie as near the estimated 38,000 placed cells as two engines do
from the other side. One engine, however, transforms the two channels one
after the other: 2 x 5,172 DSP cycles exceed the 8,000-word period, so full
rate could not sustain 10 kHz, and the four offset runs of the testbench,
which require it, would fail. The RTL has no engine-count parameter: the
one-engine schedule was not built.
