r11: the coefficient table's read-back in two steps
===================================================

The count of global routes across the bottom channel in r09 put the largest
share on the table's register read-back (215 of 634 routes at x = 1,600 um).
The read-back decoded row and tap into 170 select lines, and each reached the
12 bits of its tap wherever the placer had spread them. In r11 a table read
decoded the row in its request cycle, as the tap selections do, held the
120-bit row in registers beside the table behind a clock gate of its own, and
picked the tap from the held row in the next cycle, so that the register port
took it with ``coef_done`` at its old cycle. An acknowledge one clk cycle
later broke the bench's bound of 8 reg_clk cycles for ``reg_ack`` in five
runs (``no reg_ack 9 reg_clk cycles after a read of 0x101``), so the held row
was read without a register of its own. The bench passed, regs included.

On a die sized from its own synthesized area (6,896,589 um2, over the
frozen outline) the change took the global route after the tree from 2,879
to 1,171 tracks over the adjusted capacity and the bottom channel under H1
from 1,130 to 67 tracks after repair. On the frozen outline the first global
route after the tree exceeded the adjusted capacity by 1,930 tracks on 1,453
edges, against 4,569 on 3,532 for the same commit without the change, but
after the global route's repair both stood near 4,650 tracks. The repair
strung about fifty buffers on the reset of lane 1's interpolator, which
missed its recovery check by 2.337 ns at global route and by 0.178 ns on the
extracted detailed routes:

::

  [INFO GRT-9010] 1453 gcell edges exceed the adjusted capacity by 1930 tracks; all have free tracks.
  [INFO GRT-9010] 2583 gcell edges exceed the adjusted capacity by 4639 tracks; all have free tracks.
  func global slow setup wns -2.337 tns -75.460
  func extracted slow setup wns -0.178 tns -0.827
  func extracted fast hold wns 0.055 tns 0.000

=============================================  ================= ================
figure, frozen outline, 6 threads              without (aaba680)  r11
=============================================  ================= ================
global route over adjusted capacity            4,569 / 3,532     1,930 / 1,453
(tracks / edges), after the tree
the same after the global route's repair       4,670 / 3,735     4,639 / 2,583
setup WNS, slow, global routes (ns)            +0.141            -2.337
setup WNS, slow, extracted routes (ns)         +0.635            -0.178
hold WNS, fast, extracted routes (ns)          +0.082            +0.055
synthesized cells                              117,973           117,058
router DRC after detailed routing              0                 0
=============================================  ================= ================

The change was not kept, and the RTL stays as it was. It cuts the first
global route's overflow at the cause, but the repair of the reset on the
same routes brings the overflow back and costs the slack. Not checked: a
second placement seed, sign-off on the r11 layout, and its congestion map,
whose database the next build replaced.
