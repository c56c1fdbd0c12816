# Feed points of the static IR analysis at the strap ends on the die edge.
# Written by scripts/power_sources.tcl from the routed block; make power-sources.

[power]
sources.VDD = [
  ["met4", 1026.120, 1.000],
  ["met4", 1026.120, 2267.480],
  ["met4", 1062.120, 1.000],
  ["met4", 1062.120, 2267.480],
  ["met4", 1098.120, 1.000],
  ["met4", 1098.120, 2267.480],
  ["met4", 1134.120, 1.000],
  ["met4", 1134.120, 2267.480],
  ["met4", 1170.120, 1.000],
  ["met4", 1170.120, 2267.480],
  ["met4", 1206.120, 1.000],
  ["met4", 1206.120, 2267.480],
  ["met4", 1242.120, 1.000],
  ["met4", 1242.120, 2267.480],
  ["met4", 126.120, 1.000],
  ["met4", 126.120, 2267.480],
  ["met4", 1278.120, 1.000],
  ["met4", 1278.120, 2267.480],
  ["met4", 1314.120, 1.000],
  ["met4", 1314.120, 2267.480],
  ["met4", 1350.120, 1.000],
  ["met4", 1350.120, 2267.480],
  ["met4", 1386.120, 1.000],
  ["met4", 1386.120, 2267.480],
  ["met4", 1422.120, 1.000],
  ["met4", 1422.120, 2267.480],
  ["met4", 1458.120, 1.000],
  ["met4", 1458.120, 2267.480],
  ["met4", 1494.120, 1.000],
  ["met4", 1494.120, 2267.480],
  ["met4", 1530.120, 1.000],
  ["met4", 1530.120, 2267.480],
  ["met4", 1566.120, 1.000],
  ["met4", 1566.120, 2267.480],
  ["met4", 1602.120, 1.000],
  ["met4", 1602.120, 2267.480],
  ["met4", 162.120, 1.000],
  ["met4", 162.120, 2267.480],
  ["met4", 1638.120, 1.000],
  ["met4", 1638.120, 2267.480],
  ["met4", 1674.120, 1.000],
  ["met4", 1674.120, 2267.480],
  ["met4", 1710.120, 1.000],
  ["met4", 1710.120, 2267.480],
  ["met4", 1746.120, 1.000],
  ["met4", 1746.120, 2267.480],
  ["met4", 1782.120, 1.000],
  ["met4", 1782.120, 2267.480],
  ["met4", 18.120, 1.000],
  ["met4", 18.120, 2267.480],
  ["met4", 1818.120, 1.000],
  ["met4", 1818.120, 2267.480],
  ["met4", 1854.120, 1.000],
  ["met4", 1854.120, 2267.480],
  ["met4", 198.120, 1.000],
  ["met4", 198.120, 2267.480],
  ["met4", 234.120, 1.000],
  ["met4", 234.120, 2267.480],
  ["met4", 270.120, 1.000],
  ["met4", 270.120, 2267.480],
  ["met4", 306.120, 1.000],
  ["met4", 306.120, 2267.480],
  ["met4", 342.120, 1.000],
  ["met4", 342.120, 2267.480],
  ["met4", 378.120, 1.000],
  ["met4", 378.120, 2267.480],
  ["met4", 414.120, 1.000],
  ["met4", 414.120, 2267.480],
  ["met4", 450.120, 1.000],
  ["met4", 450.120, 2267.480],
  ["met4", 486.120, 1.000],
  ["met4", 486.120, 2267.480],
  ["met4", 522.120, 1.000],
  ["met4", 522.120, 2267.480],
  ["met4", 54.120, 1.000],
  ["met4", 54.120, 2267.480],
  ["met4", 558.120, 1.000],
  ["met4", 558.120, 2267.480],
  ["met4", 594.120, 1.000],
  ["met4", 594.120, 2267.480],
  ["met4", 630.120, 1.000],
  ["met4", 630.120, 2267.480],
  ["met4", 666.120, 1.000],
  ["met4", 666.120, 2267.480],
  ["met4", 702.120, 1.000],
  ["met4", 702.120, 2267.480],
  ["met4", 738.120, 1.000],
  ["met4", 738.120, 2267.480],
  ["met4", 774.120, 1.000],
  ["met4", 774.120, 2267.480],
  ["met4", 810.120, 1.000],
  ["met4", 810.120, 2267.480],
  ["met4", 846.120, 1.000],
  ["met4", 846.120, 2267.480],
  ["met4", 882.120, 1.000],
  ["met4", 882.120, 2267.480],
  ["met4", 90.120, 1.000],
  ["met4", 90.120, 2267.480],
  ["met4", 918.120, 1.000],
  ["met4", 918.120, 2267.480],
  ["met4", 954.120, 1.000],
  ["met4", 954.120, 2267.480],
  ["met4", 990.120, 1.000],
  ["met4", 990.120, 2267.480],
  ["met5", 1.000, 1050.880],
  ["met5", 1.000, 1110.880],
  ["met5", 1.000, 1170.880],
  ["met5", 1.000, 1230.880],
  ["met5", 1.000, 1290.880],
  ["met5", 1.000, 1350.880],
  ["met5", 1.000, 1410.880],
  ["met5", 1.000, 1470.880],
  ["met5", 1.000, 150.880],
  ["met5", 1.000, 1530.880],
  ["met5", 1.000, 1590.880],
  ["met5", 1.000, 1650.880],
  ["met5", 1.000, 1710.880],
  ["met5", 1.000, 1770.880],
  ["met5", 1.000, 1830.880],
  ["met5", 1.000, 1890.880],
  ["met5", 1.000, 1950.880],
  ["met5", 1.000, 2010.880],
  ["met5", 1.000, 2070.880],
  ["met5", 1.000, 210.880],
  ["met5", 1.000, 2130.880],
  ["met5", 1.000, 2190.880],
  ["met5", 1.000, 2250.880],
  ["met5", 1.000, 270.880],
  ["met5", 1.000, 30.880],
  ["met5", 1.000, 330.880],
  ["met5", 1.000, 390.880],
  ["met5", 1.000, 450.880],
  ["met5", 1.000, 510.880],
  ["met5", 1.000, 570.880],
  ["met5", 1.000, 630.880],
  ["met5", 1.000, 690.880],
  ["met5", 1.000, 750.880],
  ["met5", 1.000, 810.880],
  ["met5", 1.000, 870.880],
  ["met5", 1.000, 90.880],
  ["met5", 1.000, 930.880],
  ["met5", 1.000, 990.880],
  ["met5", 1891.900, 1050.880],
  ["met5", 1891.900, 1110.880],
  ["met5", 1891.900, 1170.880],
  ["met5", 1891.900, 1230.880],
  ["met5", 1891.900, 1290.880],
  ["met5", 1891.900, 1350.880],
  ["met5", 1891.900, 1410.880],
  ["met5", 1891.900, 1470.880],
  ["met5", 1891.900, 150.880],
  ["met5", 1891.900, 1530.880],
  ["met5", 1891.900, 1590.880],
  ["met5", 1891.900, 1650.880],
  ["met5", 1891.900, 1710.880],
  ["met5", 1891.900, 1770.880],
  ["met5", 1891.900, 1830.880],
  ["met5", 1891.900, 1890.880],
  ["met5", 1891.900, 1950.880],
  ["met5", 1891.900, 2010.880],
  ["met5", 1891.900, 2070.880],
  ["met5", 1891.900, 210.880],
  ["met5", 1891.900, 2130.880],
  ["met5", 1891.900, 2190.880],
  ["met5", 1891.900, 2250.880],
  ["met5", 1891.900, 270.880],
  ["met5", 1891.900, 30.880],
  ["met5", 1891.900, 330.880],
  ["met5", 1891.900, 390.880],
  ["met5", 1891.900, 450.880],
  ["met5", 1891.900, 510.880],
  ["met5", 1891.900, 570.880],
  ["met5", 1891.900, 630.880],
  ["met5", 1891.900, 690.880],
  ["met5", 1891.900, 750.880],
  ["met5", 1891.900, 810.880],
  ["met5", 1891.900, 870.880],
  ["met5", 1891.900, 90.880],
  ["met5", 1891.900, 930.880],
  ["met5", 1891.900, 990.880],
]
sources.VSS = [
  ["met4", 1008.120, 1.000],
  ["met4", 1008.120, 2267.480],
  ["met4", 1044.120, 1.000],
  ["met4", 1044.120, 2267.480],
  ["met4", 1080.120, 1.000],
  ["met4", 1080.120, 2267.480],
  ["met4", 108.120, 1.000],
  ["met4", 108.120, 2267.480],
  ["met4", 1116.120, 1.000],
  ["met4", 1116.120, 2267.480],
  ["met4", 1152.120, 1.000],
  ["met4", 1152.120, 2267.480],
  ["met4", 1188.120, 1.000],
  ["met4", 1188.120, 2267.480],
  ["met4", 1224.120, 1.000],
  ["met4", 1224.120, 2267.480],
  ["met4", 1260.120, 1.000],
  ["met4", 1260.120, 2267.480],
  ["met4", 1296.120, 1.000],
  ["met4", 1296.120, 2267.480],
  ["met4", 1332.120, 1.000],
  ["met4", 1332.120, 2267.480],
  ["met4", 1368.120, 1.000],
  ["met4", 1368.120, 2267.480],
  ["met4", 1404.120, 1.000],
  ["met4", 1404.120, 2267.480],
  ["met4", 1440.120, 1.000],
  ["met4", 1440.120, 2267.480],
  ["met4", 144.120, 1.000],
  ["met4", 144.120, 2267.480],
  ["met4", 1476.120, 1.000],
  ["met4", 1476.120, 2267.480],
  ["met4", 1512.120, 1.000],
  ["met4", 1512.120, 2267.480],
  ["met4", 1548.120, 1.000],
  ["met4", 1548.120, 2267.480],
  ["met4", 1584.120, 1.000],
  ["met4", 1584.120, 2267.480],
  ["met4", 1620.120, 1.000],
  ["met4", 1620.120, 2267.480],
  ["met4", 1656.120, 1.000],
  ["met4", 1656.120, 2267.480],
  ["met4", 1692.120, 1.000],
  ["met4", 1692.120, 2267.480],
  ["met4", 1728.120, 1.000],
  ["met4", 1728.120, 2267.480],
  ["met4", 1764.120, 1.000],
  ["met4", 1764.120, 2267.480],
  ["met4", 1800.120, 1.000],
  ["met4", 1800.120, 2267.480],
  ["met4", 180.120, 1.000],
  ["met4", 180.120, 2267.480],
  ["met4", 1836.120, 1.000],
  ["met4", 1836.120, 2267.480],
  ["met4", 1872.120, 1.000],
  ["met4", 1872.120, 2267.480],
  ["met4", 216.120, 1.000],
  ["met4", 216.120, 2267.480],
  ["met4", 252.120, 1.000],
  ["met4", 252.120, 2267.480],
  ["met4", 288.120, 1.000],
  ["met4", 288.120, 2267.480],
  ["met4", 324.120, 1.000],
  ["met4", 324.120, 2267.480],
  ["met4", 360.120, 1.000],
  ["met4", 360.120, 2267.480],
  ["met4", 36.120, 1.000],
  ["met4", 36.120, 2267.480],
  ["met4", 396.120, 1.000],
  ["met4", 396.120, 2267.480],
  ["met4", 432.120, 1.000],
  ["met4", 432.120, 2267.480],
  ["met4", 468.120, 1.000],
  ["met4", 468.120, 2267.480],
  ["met4", 504.120, 1.000],
  ["met4", 504.120, 2267.480],
  ["met4", 540.120, 1.000],
  ["met4", 540.120, 2267.480],
  ["met4", 576.120, 1.000],
  ["met4", 576.120, 2267.480],
  ["met4", 612.120, 1.000],
  ["met4", 612.120, 2267.480],
  ["met4", 648.120, 1.000],
  ["met4", 648.120, 2267.480],
  ["met4", 684.120, 1.000],
  ["met4", 684.120, 2267.480],
  ["met4", 720.120, 1.000],
  ["met4", 720.120, 2267.480],
  ["met4", 72.120, 1.000],
  ["met4", 72.120, 2267.480],
  ["met4", 756.120, 1.000],
  ["met4", 756.120, 2267.480],
  ["met4", 792.120, 1.000],
  ["met4", 792.120, 2267.480],
  ["met4", 828.120, 1.000],
  ["met4", 828.120, 2267.480],
  ["met4", 864.120, 1.000],
  ["met4", 864.120, 2267.480],
  ["met4", 900.120, 1.000],
  ["met4", 900.120, 2267.480],
  ["met4", 936.120, 1.000],
  ["met4", 936.120, 2267.480],
  ["met4", 972.120, 1.000],
  ["met4", 972.120, 2267.480],
  ["met5", 1.000, 1020.880],
  ["met5", 1.000, 1080.880],
  ["met5", 1.000, 1140.880],
  ["met5", 1.000, 1200.880],
  ["met5", 1.000, 120.880],
  ["met5", 1.000, 1260.880],
  ["met5", 1.000, 1320.880],
  ["met5", 1.000, 1380.880],
  ["met5", 1.000, 1440.880],
  ["met5", 1.000, 1500.880],
  ["met5", 1.000, 1560.880],
  ["met5", 1.000, 1620.880],
  ["met5", 1.000, 1680.880],
  ["met5", 1.000, 1740.880],
  ["met5", 1.000, 1800.880],
  ["met5", 1.000, 180.880],
  ["met5", 1.000, 1860.880],
  ["met5", 1.000, 1920.880],
  ["met5", 1.000, 1980.880],
  ["met5", 1.000, 2040.880],
  ["met5", 1.000, 2100.880],
  ["met5", 1.000, 2160.880],
  ["met5", 1.000, 2220.880],
  ["met5", 1.000, 240.880],
  ["met5", 1.000, 300.880],
  ["met5", 1.000, 360.880],
  ["met5", 1.000, 420.880],
  ["met5", 1.000, 480.880],
  ["met5", 1.000, 540.880],
  ["met5", 1.000, 600.880],
  ["met5", 1.000, 60.880],
  ["met5", 1.000, 660.880],
  ["met5", 1.000, 720.880],
  ["met5", 1.000, 780.880],
  ["met5", 1.000, 840.880],
  ["met5", 1.000, 900.880],
  ["met5", 1.000, 960.880],
  ["met5", 1891.900, 1020.880],
  ["met5", 1891.900, 1080.880],
  ["met5", 1891.900, 1140.880],
  ["met5", 1891.900, 1200.880],
  ["met5", 1891.900, 120.880],
  ["met5", 1891.900, 1260.880],
  ["met5", 1891.900, 1320.880],
  ["met5", 1891.900, 1380.880],
  ["met5", 1891.900, 1440.880],
  ["met5", 1891.900, 1500.880],
  ["met5", 1891.900, 1560.880],
  ["met5", 1891.900, 1620.880],
  ["met5", 1891.900, 1680.880],
  ["met5", 1891.900, 1740.880],
  ["met5", 1891.900, 1800.880],
  ["met5", 1891.900, 180.880],
  ["met5", 1891.900, 1860.880],
  ["met5", 1891.900, 1920.880],
  ["met5", 1891.900, 1980.880],
  ["met5", 1891.900, 2040.880],
  ["met5", 1891.900, 2100.880],
  ["met5", 1891.900, 2160.880],
  ["met5", 1891.900, 2220.880],
  ["met5", 1891.900, 240.880],
  ["met5", 1891.900, 300.880],
  ["met5", 1891.900, 360.880],
  ["met5", 1891.900, 420.880],
  ["met5", 1891.900, 480.880],
  ["met5", 1891.900, 540.880],
  ["met5", 1891.900, 600.880],
  ["met5", 1891.900, 60.880],
  ["met5", 1891.900, 660.880],
  ["met5", 1891.900, 720.880],
  ["met5", 1891.900, 780.880],
  ["met5", 1891.900, 840.880],
  ["met5", 1891.900, 900.880],
  ["met5", 1891.900, 960.880],
]
