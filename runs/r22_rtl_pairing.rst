r22: why sign-off's RTL comparison leaves the product registers unpaired
=========================================================================

Runs of ``signoff run CONFIG --only rtl`` (signoff 1.6d), each with its own
output folder, on the development builds of revisions B and C (byte for byte
run r19's layouts) and on the grade's floorplan, at commit 83843e6. Each run
took 5 to 21 minutes. The check's ``points.txt`` and notes were read for
each; the variants of the RTL lived outside the project and are described
here.

What the check reads
--------------------

The check's folder holds its three readings of the RTL (``read_slang``
twice, ``read_verilog`` once, which stops on ``che_store.sv``), the reading
of the layout's netlist and its random runs. It reads no synthesized
netlist: a run of revision C with ``--only equiv,rtl`` (equivalence with the
synthesized netlist first, passing in 95 s) ends the RTL comparison exactly
as a run of it alone does. Revision C's synthesized netlist and how it is
made therefore do not bear on this item. Its product registers are named as
revision B's (``u_sum_im0.product[9][0]`` and so on in both).

Both readings name a product bit by a flat index (``product[195]``), the
netlists by tap and bit (``product[6][27]``); the check pairs such renamed
registers itself. In revision B it pairs all 2,240 of them, and 1,921 of
them rest on its random runs; in revision C its ``points.txt`` lists the
2,240 on each side as only in the RTL or only in the netlist, 504 adder
registers (``sum_row``, ``carry_row``) as unmatched, and five more that the
spare flops reach (two bits of ``u_regs.core_read_data``, two of
``u_pex.impulse_suppress``, one of ``u_pex.impulse_history``).

The runs
--------

=====  ==============================================================  =========================================================
run    what was compared                                               result
=====  ==============================================================  =========================================================
C      revision C's layout against its RTL                             fails: 509 of 9,868 differ, 2,242 unpaired on each side
C1     the same, the top-level wire of CTRL[1] renamed in the RTL      the same (the RTL's register takes the new wire's name)
C2     the same, ``[[retimed]]`` naming CTRL[1]'s register as the      the same
       RTL's reading calls it (``impulse_off``)
C3     revision C, equivalence and RTL comparison in one run           equivalence passes; the RTL comparison as in C
B      revision B's layout against its RTL                             passes, 7 of 7 items
B1     revision B's layout against revision B's RTL with revision      fails: 506 of 9,868 differ, the products unpaired
       C's register file (the two new registers reach only the
       read-back)
B2     revision B's layout against revision B's RTL with two wires     fails: 504 of 9,868 differ, the 2,240 products unpaired
       added in ``che.sv``: CTRL[1] tied to 0 and the impulse flag
       gated by it (the same function as revision B)
G      the grade's floorplan netlist (synthesized, no scan, no         fails: 504 of 9,870 differ, the products unpaired
       cloned clock gates) against the grade's RTL
S1     revision C as in C, ``--seed 1``                                fails: 508 of 9,867 differ, 2,242 unpaired on each side
S7     revision C as in C, ``--seed 7``                                passes, 7 of 7 items; 2,022 of 40,663 points rest on the
                                                                       random runs, as in revision B
BS1    revision B as in B, ``--seed 1``                                fails: 504 of 9,868 differ, the 2,240 products unpaired
GS7    the grade as in G, ``--seed 7``                                 fails as in G
GR     the grade as in G, its DEF's product registers and their nets   passes, 7 of 7 items, in 366 s; 2,023 of 40,828 points
       renamed by the flat index that the check reads in the RTL, tap  rest on the random runs
       0 at the top (``product[6][27]`` as ``product[111]``)
GW     the same, with tap 0 at the bottom (``product[195]``), a wrong  fails: 2,736 of 12,110 differ, every product and adder
       mapping
=====  ==============================================================  =========================================================

With ``--seed 7`` the check's last note reads "nothing fails under the
pending row che_c:rtl:registers in signoff 1.6d: remove the row if its
fault is mended".

What follows
------------

The cause has two parts. The project's synthesis names each product bit by
tap and bit, while the check's reading of the RTL names it by a flat index
with tap 0 at the top; the names differ, so the check must pair the 2,240
registers itself. That pairing then depends on the check's draw and on parts
of the RTL that do not reach the interpolators: run B2 holds revision B's
function and layout and differs from the passing run B only by two wires in
the RTL's top level, run S7 passes on revision C with another draw, and run
BS1 fails on revision B, whose release passed, with another draw. Once the
netlist carries the names that the check reads (run GR), the comparison
passes with the default draw, and a wrong mapping fails it (run GW).

Revision C's layout keeps the names of revision A's synthesis, and its DEF
and GDS stay those of release 1.2, so its netlist cannot be renamed. Its
item stays pending with a reason that starts with 'tool:', since the command
does not pair registers that its own documentation counts among those it
handles, and ``make eco-c-equiv`` stands in. The grade is laid out again, so
its synthesis can keep the check's names; the flow does not do that yet, and
the grade's item stays pending as the project's own, with ``make
GRADE=che_133 equiv`` standing in. A trial of the grade's flow from its
synthesized netlist with the product registers renamed so (a second
checkout, not kept) gave another layout, since the names order the tools'
work: the flow's last setup slack +0.057 ns (run r20: +0.088 ns), 3,649
tracks over the global router's adjusted capacity (3,297), the register
spread on the tree's estimate 0.154 ns, and a detailed route with no
violation. On that routed layout, scan and cloned clock gates included,
``signoff run signoff/che_133.toml --only rtl,equiv`` passed both checks
with the default draw (rtl 7 of 7 items in 438 s, 2,021 of 40,828 points
on the random runs), and noted that nothing fails under the pending row
``che_133:rtl:registers``. The rest of its sign-off was not run. The pass of revisions A and B in this
check rests on the default draw too; ``make equiv`` and ``make eco-equiv``
prove their layouts equal to their RTL. The release keeps the command's
default draw: a seed picked because it passes would not be a sign-off of the
design.
