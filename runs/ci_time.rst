.. ---------------------------------------------------------------------------
.. ci_time.rst    Run record: CI in lanes side by side
.. ---------------------------------------------------------------------------

==========================
Run ci_time: CI lanes
==========================

1 Change
========

CI ran its steps one after another and took 38 to 57 minutes, against an
aim of 20. The two function runs (lock, design, bench, coverage and mutants
of each level) were most of it, and each spends about nine minutes
compiling its mutant bench on one core. CI now runs four lanes side by
side: the function checks of each level at five cores, the layout steps in
order at the layout's own four threads, and the protocol assertions with
their planted faults. The lock, the model and its cases run first, since
every bench reads the cases. No step was dropped, and the placed
partition's netlist is now proved equal to the RTL as well.

2 Runs
======

Each run below was made on a fresh clone with an empty build folder and an
empty home folder, with ``bash .ci/run``.

==========  ===============================  =======  =========  ================
Commit      Conditions                       Steps    Result     Time
==========  ===============================  =======  =========  ================
978aa14     one after another, sign-off      14       all pass   about 57 min
            run beside it
e655035     three lanes, other jobs beside   14       all pass   19 min 10 s
add6e0b     four lanes, release run beside   15       2 failed   about 14 min
dcbecf5     four lanes, release run beside   15       all pass   18 min 22 s
c5fc18c     five lanes, release 1.1 beside   17       1 failed   stopped
5ef6279     five lanes, release 1.1 beside   17       all pass   21 min 22 s
6e5b760     eight lanes, derivative          27       all pass   36 min 41 s
            sign-off beside
ba25464     eight lanes, alone               27       all pass   26 min 58 s
==========  ===============================  =======  =========  ================

On commit add6e0b the function checks of both levels failed, because the
sign-off's mutant check could not build the assertion bench that both
sign-off configurations then listed:

::

   ERROR mutants      0 of 1 items passed, 803 s
         error run: the bench does not build: %Error: tb/assertions/lsdm_top_assertions.sv:113:21:
         Can't find definition of scope/variable: 'u_assembler'

That bench was taken out of the sign-off configurations (commit dcbecf5),
and the assertions run in CI's own ``assertions`` step.

The step times of the last run are listed below, in seconds. The top's
function checks set CI's time.

======================  ======  ======================  ======
Step                    Time    Step                    Time
======================  ======  ======================  ======
lock                    2       early_part              332
model                   38      early_top               90
cases_current           1       placement               55
fixed_latencies         33      floorplan_targets       24
synthesis               20      no_256x64               8
global_place            30      assertions              840
equivalence             127     part_function           918
                                top_function            1,061
======================  ======  ======================  ======

3 Release 1.1
=============

Release 1.1 adds a fifth lane, which keeps the lock, design and patched
bench of the ECO level (``eco_function``, 581 s), and a step that applies
the patches of ``eco/`` first (``eco_source``). On commit c5fc18c the
``assertions`` step failed at once, because the assertion runs did not yet
compile the bench's new fault package:

::

   %Error: tb/lsdm_tb.sv:2150:9: Package/class for ':: reference' not found: 'lsdm_fault_pkg'

That run was stopped, and commit 5ef6279 builds the assertion runs with the
package and the bench's SRAM model. Its run passed all 17 steps in 21
minutes 22 seconds, with the release run of 1.1 beside it. The top's
function checks (1,250 s) still set CI's time, and the ECO lane ends well
inside it.

4 Derivative 2.0
================

Derivative 2.0 adds three lanes: the lock, design, bench, coverage and
mutants of ``lsdm_part_l4`` (``part_l4_function``) and of ``lsdm_top_l4``
(``top_l4_function``), each at five cores, and the derivative's own layout
lane in ``build/l4`` (``build_l4``), which runs its latency check, synthesis
of both levels, global placement of ``lsdm_part_l4`` with its checks, early
sign-off of both levels, placement of both and the floorplan targets. The
model and its cases run at both lane counts in the first steps.

The first run with the derivative, on commit 6e5b760 in a fresh clone with
an empty build folder and an empty home folder, passed all 27 steps in 36
minutes 41 seconds. The sign-off of ``lsdm_part_l4`` at ten jobs, the
sign-off of ``lsdm_top_l4`` at eight and the derivative's own checks ran on
the same machine the whole time, with a load of 11 to 18 on its 15 cores, so
the time is not that of CI alone. The derivative's function lanes set it.
The step times are listed below, in seconds.

======================  ======  ======================  ======
Step                    Time    Step                    Time
======================  ======  ======================  ======
lock                    2       early_part_l4           560
model                   79      early_top_l4            117
cases_current           0       placement_l4            67
eco_source              1       floorplan_targets_l4    32
fixed_latencies         68      no_256x64_l4            7
latency_l4              90      early_part              417
synthesis               33      early_top               112
synthesis_l4            41      placement               43
global_place            44      floorplan_targets       16
global_place_l4         51      no_256x64               7
equivalence             265     assertions              1,243
eco_function            910     part_function           1,494
top_function            1,611   part_l4_function        1,997
                                top_l4_function         2,118
======================  ======  ======================  ======

The run is 15 minutes longer than the aim of 20 minutes, and the load
beside it accounts for part of that. A second run, on commit ba25464 with no
other work on the machine, passed all 27 steps in 26 minutes 58 seconds,
with ``top_l4_function`` the last to end (1,551 s), so CI with the
derivative stays about 7 minutes above its aim. The derivative's function lanes take about a third longer than
those of three lanes, because the four-lane design simulates about 1.4
times slower a cycle and its bench runs take 60 to 95 seconds together.

5 Release 2.0 changes
=====================

Derivative 2.0 adds a lane for the planted faults of the protocol
assertions at four lanes (``assertions_l4``). Two changes aim at the time.
The model no longer runs ahead of every lane: ``make model-check`` writes
the cases of both lane counts under the build folder and compares them with
the committed ones, so it runs in a lane of its own while the benches read
``tests/cases`` (the first run of the old order spent 64 s on it before any
lane started). The two four-lane function lanes, which hold the longest
compiles, keep normal priority, and every other lane runs at niceness 5.

A function run at four lanes was measured alone with ``/usr/bin/time``
(``signoff run signoff/lsdm_top_l4.toml --only
lock,design,bench,coverage,mutants -j 4``, commit 4a891ee, with other
runs beside it). It took 34 minutes and 4,288 core-seconds, 2.1 cores on
average. Its plain, coverage and mutant benches were compiled side by side,
and the mutant bench's build alone took from 18:39:32 to 19:00:24, most of
it in one compile of the testbench's own module on one core. The bench,
coverage and mutant runs together took under a tenth of the core-seconds.

The lanes were first run with the function checks cut to ``lock,design``
(``FUNCTION_CHECKS=lock,design scripts/ci.sh``, commit cf64968), with the
release run of 2.0 beside it, to try the new lanes. All 27 steps passed in
18 minutes 54 seconds and 5,055 core-seconds, with ``assertions_l4`` last
(1,133 s) and ``model`` at 91 s.

The whole CI was then started on commit 1f342f6 with ``bash .ci/run`` in a
fresh clone, beside the release run of 2.0, whose three top sign-offs had
just started. The load rose to 53 on the 15 cores. ``model`` took 429 s at
its niceness, and both assertion lanes failed when their fault builds ran
over the script's limit of 1,800 s (``run_faults: the build ran over 1800
s``), against 375 to 505 s for the same builds with less load. The run was
stopped after 30 minutes so as not to delay the release, with 12 steps
passed, the two assertion steps failed and the function lanes unfinished.
It gives no time for CI, and it is not counted as a pass.


6 Landing of release 2.0 and the reset mends
============================================

The landing CI of commit 2a91855, the last commit of release 2.0, passed in
1,579 s (26 minutes 19 seconds), above the aim of 20 minutes.

CI was then run with ``bash .ci/run`` in a fresh clone of commit 3ba8641,
at niceness 10, beside the sign-off of both tops and the own checks of four
lanes, with the load between 13 and 26 on the 15 cores. All 28 steps ended,
and 26 passed. The top's function step was the longest at 1,875 s. The two
steps of the
scan chain check failed, because CI builds the top without the partition's
timing view and the top's scan stage needs it: the stitch stopped when the
timer found no Liberty of the slow corner for the cell ``lsdm_part``. The
check was taken out of CI (commit 84f21fa) and stays in ``make
signoff``. The run shared the machine, so it gives no time for CI, and with
two failed steps it is not a pass.

CI was run again on commit 84f21fa in a fresh clone with an empty ``HOME``
and an empty build folder, at niceness 10, beside the sign-off of both tops.
All 26 steps passed (``26 passed, 0 failed``) in 19 minutes 17 seconds, from
12:23:07 to 12:42:24. The longest step was the three-lane top's function
run (1,154 s), then the four-lane assertions (1,054 s), and the synthesis
and placement steps took under a minute each. It shared the machine, so the
landing CI of this commit is the first measurement of CI alone.

On commit b2d878e, in a fresh clone with an empty ``HOME`` and an empty
build folder, alone on the machine, CI passed all 26 steps (``26 passed, 0
failed``) in 15 minutes 35 seconds, from 14:06:23 to 14:21:58, within the
aim of 20 minutes. The three-lane top's function run was the longest step
(933 s), then the four-lane top's (852 s).

The landing CI of commit dbc5b4d, the last commit of the reset mends, passed
in 922 s (15 minutes 22 seconds).

On commit e35e691, in a fresh clone with an empty ``HOME`` and an empty
build folder, alone on the machine, CI passed all 26 steps (``26 passed, 0
failed``) in 18 minutes 11 seconds, from 18:14:22 to 18:32:33. The
three-lane top's function run was the longest step (1,089 s), then the
four-lane top's (1,004 s). The new run of the top bench of held requests
runs in both.

The landing CI of commit ee303ed, the last commit of run ``cut_request``,
passed in 1,027 s (17 minutes 7 seconds).

The machine was then replaced. On the new one, each of the two runs below
was made with ``bash .ci/run`` in a fresh clone with an empty ``HOME`` and an
empty build folder, alone on the machine.

===========  =====  =============================  ============  ======================
Commit       Steps  Result                         Time          Longest step
===========  =====  =============================  ============  ======================
60a3ca1      28     ``28 passed, 0 failed``        30 min 7 s    top function, 1,806 s
ee303ed      26     ``26 passed, 0 failed``        29 min 37 s   top function, 1,776 s
===========  =====  =============================  ============  ======================

Commit 60a3ca1 adds the bench runs from random starts in the model lane,
which took 176 s at three lanes and 169 s at four, after the model's 205 s.
They added 30 s to the whole. The function runs took about 1.6 times as
long as on commit e35e691 on the old machine (1,776 s against 1,089 s for
the top's), so CI on this machine is above the aim of 20 minutes with or
without the new steps.
