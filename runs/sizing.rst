First synthesis and the choice of H
===================================

The tile was synthesized at H = 1, 2, 3 and 4 with the project's synthesis
script at 6.45 ns and the slow corner, on the RTL of commit 683fe9f (H = 4
from the flow's own first run of that RTL, H = 1 to 3 from copies of the RTL
with only the package's H changed). The top was synthesized once, with the
tile as a black box.

===== ============ ========== ============== ==================
H     tile cells   registers  tile area um2  four tiles and top
===== ============ ========== ============== ==================
1     17,183       1,810      243,515        86,411
2     27,054       2,394      356,696        125,895
3     32,464       2,794      424,133        147,535
4     38,002       3,179      491,721        169,687
===== ============ ========== ============== ==================

The top's own logic came to 17,679 cells (4,066 registers, 910,262 um2 with
the eight SRAMs at 583,020 um2).

The tile's cells are smaller than the plan's estimate of 17.9 um2 a cell
(13.2 um2 at H = 2), so the count at H = 4 is 40% above the plan's 27,000
while the area is close to it. The sizing rule takes the count nearest
130,000, which is H = 2. The area ceiling agrees: placement of the H = 4
tile gave 591,725 um2 of cells, 20% over synthesis, which puts H = 3 at
about 0.51 mm2 placed and over the 0.52 mm2 routed ceiling once the clock
tree and hold buffers are in.

H = 2 was set in ``rtl/primula_pkg.sv`` and in the model, and every test
case was generated again. The harmonics of orders 3 and up in the ADC pairs
are no longer subtracted at this size.
