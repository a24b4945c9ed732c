r24: the register-port repair laid out in every configuration
=============================================================

Four faults of the register port and of busy were mended in the RTL that
revisions A, B and C and the grade share (commit cd81fa5): the forwarded
request falls at ACK, rst_n reaches the reg_clk side only through a
synchronizer, busy covers the cycle of a last or breaking pair, and a COMMIT
with nothing in flight copies in its access cycle. The bench's commit and
reset_clk runs and the proof port_reset fail on the RTL before the repair and
pass on it (verification document). The layouts were then made again from
the repaired RTL, at 8 threads, on the development build.

How each configuration was made
-------------------------------

============  ==================================================================
layout        how
============  ==================================================================
revision A    a new run of the flow from the repaired RTL (synthesis to GDS)
revision B    ``make eco``: revision B's cones on the new revision A database
revision C    ``make eco-c``: the metal-only ECO from the same twelve spares on
              the new revision B database, with its edits naming that
              database's nets (commit 5800636)
grade         a new run of the flow with the grade's inputs, from revision C's
              RTL
============  ==================================================================

The first run of the grade stopped at the clock tree: ``write-request net
u_lane1.u_store.write_valid is not in the design``. Placement's setup repair
had rebuilt that net's driver (a nor2b) as ``remap46342`` on a new net, so
the clock tree stage could no longer find the registers that feed revision
B's flag flops. Placement now holds the four write-request nets and their
gate drivers before its repairs, and the clock tree stage releases them once
it has found those registers (commit 42de9d9). A first try also held the
registers that drive two of the nets and stopped at the scan stitching,
which must reconnect their scan inputs, so registers are left out.

The first layouts of revisions A, B and C took the pin placer's own pins,
which depend on the netlist: 159 of the 376 pins moved against release 1.2,
and ``make check-grade-pins`` failed, since the grade keeps release 1.2's
pins. A chip built around release 1.2 would have needed new pin positions.
The table of release 1.2's pins moved to ``flow/pins.txt`` and every
layout's floorplan now takes it (commit bb9cac2); revisions A, B and C were
made again on it. The figures below are of those layouts. The first layouts
had setup +0.070 ns in the flow and 3,944 tracks of overflow; sign-off with
the release bars passed revision A's first layout (30 checks), and the
runs of the grade and revision B on the first layouts were stopped when the
pins changed.

The twelve spares of revision C take the same functions as in release 1.2.
Each net that they join was found in the new revision B database from the
function that the edits give it, by tracing the cones of ``u_regs.run``,
``u_regs.status[4:0]``, ``u_pex.impulse_history`` and
``u_regs.core_read_data[1]`` and ``[5]``:

=====================  ================  =================================================
release 1.2            run r24           function
=====================  ================  =================================================
``_084503_``           ``_058370_``      low in a CTRL write (holds ``u_regs.run``)
``_077126_``           ``_045598_``      low in a STATUS write (holds STATUS[4:0])
``net10056``           ``net54513``      an accepted carrier 0 (loads the impulse history)
``net63774``           ``net70481``      the ``car_impulse`` trunk after three repeaters
``_061287_``           ``_021482_``      the register file loads its read value
``_061313_``           ``_021524_``      the address is CTRL
``net12200``           ``_021513_``      the address is STATUS
``_061356_``           ``_021581_``      D of ``core_read_data[1]``
``_085472_``           ``_058825_``      D of ``core_read_data[5]``
=====================  ================  =================================================

``make eco-c-equiv`` proves the new revision C layout equal to revision C's
RTL, and ``make masks`` finds only Metal2 to Metal5 and Via1 to Via4 changed
against revision B. The edits of release 1.2 are kept in
``eco/release-1.2`` and run at commit 2f50f77.

Figures of the flow
-------------------

Setup and hold on extracted wires at the slow and fast corner, the global
route's overflow after the tree, and the clk registers' spread routed
(``make clock-report``):

===========================  ==============  ==============  ==============  ==============
figure                       revision A      revision B      revision C      grade (7.5 ns)
===========================  ==============  ==============  ==============  ==============
setup, slow                  +0.165 ns       +0.165 ns       +0.164 ns       +0.237 ns
hold, fast                   +0.080 ns       +0.080 ns       +0.080 ns       +0.084 ns
arbiter loops, slow          0.601 to 0.661  0.595 to 0.661  not touched     -
overflow (tracks, edges)     2,930 / 2,098   incremental     incremental     2,992 / 2,363
register spread, routed      0.297 ns        tree frozen     tree frozen     0.299 ns
register spread, tree        0.141 ns        -               -               0.155 ns
synthesized cells            117,596         -               -               118,011
cells added, removed         -               111, 40         0, 0 (12        -
                                                             spares)
nets routed again            -               46              39              -
===========================  ==============  ==============  ==============  ==============

Release 1.2 had +0.099 ns of setup, 5,873 tracks of overflow and a spread of
0.376 ns in revision A, and revision B's ECO added 86 cells and removed 39.
Revision C's ECO adds nothing to the paths it touches that comes near a
limit: setup +0.854 ns through the new logic (``car_impulse`` to
``impulse_suppress[1]``) and hold +0.192 ns on a new scan link.
Every router DRC, antenna, open and unrouted count is 0. The layouts of A,
B and C are held by ``make check-digests`` to ``runs/r24_digests.txt``.

Sign-off
--------

Sign-off ran with the release bars on the development build, each
configuration alone with its own output folder, on the files of commit
25c2a42; only documents, ``runs/signoff.csv`` and ``signoff/pending``
changed after it. Before them, a run of each configuration with ``--only
bench,size,placement,exceptions,constrained,slack,power,routing --record``
wrote the figures that the record check compares.

===============  =====================================================  ========
configuration    verdict with the release bars                          time
===============  =====================================================  ========
revision A       SIGNOFF PASS, 30 checks                                40 min
revision B       mutants fail (25 of 30: survivors 0, 3, 4, 8, 13;       -
                 97, 101); drc, lvs, ir, frozen and the rest passed;
                 its RTL comparison was still running at the stop
revision C       not run; its RTL comparison fails with the default     -
                 draw (``--only rtl``, 509 registers), pending 'tool:'
grade            SIGNOFF FAIL on mutants alone, 30 checks passing       44 min
===============  =====================================================  ========

Lines from the reports::

  che      PASS  slack        39 of 39 items passed
  che      PASS  drc          3 of 3 items passed   (extra rules not run: a release of over 10,000 cells)
  che      PASS  lvs          10 of 10 items passed
  che      PASS  rtl          7 of 7 items passed   (2022 of 40634 points on random cycles)
  che      PASS  mutants      2 of 2 items passed   (survivors 0, 3, 4, 8; 97, 101)
  che      SIGNOFF PASS che: 30 passed; not applicable: frozen, rebuilt, levels, faults
  che_133  PASS  frozen       4 of 4 items passed
  che_133  FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  che_133  SIGNOFF FAIL che_133 (not signed off): 30 passed; failed: mutants
  che_c    fail registers: 509 of 9868 registers' next states differ from the RTL:
           u_lane1.u_fi.u_sum_im0.carry_row[10], ... [open: tool: ...]

Setup +0.183 ns and hold +0.082 ns in revision A, +0.265 ns and +0.084 ns in
the grade at 7.5 ns; the recorded runs give +0.182 ns and +0.082 ns for
revisions B and C. The grade's survivors are revision A's plus mutant 14,
whose proof ran out of time; mutant 4, a finished access performed again
while the forwarded request is high, is not equivalent and no bench case
catches it yet (pending ``che_133:mutants:all``).

Runs on the first layouts, before the pins were restored, are not kept:
revision A passed there too (30 checks), and the grade's frozen check failed
against that revision C's moved pins, which led to the pin table.

CI on a clean clone of 25c2a42 passed (``make test``, about 50 minutes with
sign-off runs beside it); its grade DEF equals the development build's byte
for byte.

.. image:: r24_changes_zoom.png

What was not run
----------------

The stricter antenna deck was not run on these GDS files, revision C was not
run with the release bars, revision B's RTL comparison did not finish, and no clean
``make release`` from a fresh checkout was made; the sign-off runs above ran
on the development build that made the layouts.

.. image:: r24_grade_routed.png
