Run r21: release 1.0 rebuilt in all three revisions beside the grade
=====================================================================

Run r21 is ``/usr/bin/time -v make signoff`` (release 1.0, no grade, no
``--record``) in a clean clone of commit fbefedf at ``/work/g20``, beside
the locked files so that sign-off judges the lock, with an empty HOME,
started at 14:49. Commit fbefedf holds every change made for the speed
grade up to and including the ``Makefile`` path that gives the grade's ECO
stages its own copy of the scripts; the grade-only ECO stage change that
followed (de338c9) touches only ``flow/pse_8800.mk`` and
``flow/pse_8800/``, which release 1.0 does not read. Sign-off's record
check compares each revision's figures with ``runs/signoff.csv``.

Base
----

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   TARGETS PASS
   16 passed, 0 failed            (scan shift, 6_final)
   XCHECK PASS

Every stage of the base equals run r15 and the other machine's clean run of
commit 260aef8 (first 16 hex digits of SHA-256):

.. list-table::
   :header-rows: 1

   * - file
     - run r21
     - runs r15 and the other machine's
   * - ``1_2_yosys.v``
     - ``1a0de3d3c0c1b1fd``
     - equal
   * - ``2_floorplan.odb``
     - ``f7caa4c497212717``
     - equal
   * - ``3_3_place_gp.odb``
     - ``52172815841cdb00``
     - equal
   * - ``3_place.odb``
     - ``cdefc2c9d44c5f85``
     - equal
   * - ``4_cts.odb``
     - ``fa6d351f816933f0``
     - equal
   * - ``5_1_grt.odb``
     - ``5a59f31398c5f01c``
     - equal
   * - ``5_2_route.odb``
     - ``71c0a5cac5a5b383``
     - equal
   * - ``5_route.odb``
     - ``0f030cee9445f8c6``
     - equal
   * - ``6_final.odb``
     - ``e8622b4454b29aea``
     - equal
   * - ``6_final.v``
     - ``b9a4e087f75a26ef``
     - equal
   * - ``6_final.def``
     - ``ced89dd03f651842``
     - equal

The flow's stages took 6,719 s (1 h 52 min) and 38.0 GB at most (the
detailed route, 15:21 to about 16:34); the final report ended at 16:41 and
the base's sign-off report at about 17:00.

ECO 1
-----

::

   PASS  frozen       5 of 5 items passed, 307 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pse-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   TARGETS PASS
   16 passed, 0 failed            (scan shift)
   XCHECK PASS

ECO 1's stage added 135 cells, removed 85 and moved none (FLW-1002), and its
final database is ``a7eabea935aa9b10``, the hash that the other machine's
clean run of commit 260aef8 gave; netlist ``e8d914cbaa70f933``, DEF
``12aa36842fcb9bee``.

ECO 1 plus 2: the first attempt was killed
------------------------------------------

The command ended at 18:41 with exit status 2 after 3 h 51 min 37 s at
38.9 GB at most: the kernel's out-of-memory killer stopped ECO 1 plus 2's
detailed route (``Error 137``, 36.3 GB resident). A script written to start
the grade's ECO 1 plus 2 route (run r20) only after this command had ended
waited for a line beginning with ``exit`` in the command's log, and the
log's echo of the ``signoff`` recipe (``exit $status``) already held one, so
that route started at once and two detailed routes of about 36 GB each ran
side by side; the kernel stopped both, each at its own time. Nothing of
the two runs' flow was at fault. ECO 1 plus 2 of release 1.0 was then built
and signed off alone with ``make signoff-eco2`` in the same clone, after
the grade's route had ended.

ECO 1 plus 2
------------

``/usr/bin/time -v make signoff-eco2`` in the same clone, alone on the
machine from 19:35, built ECO 2 again from its synthesis (109 cells added,
32 removed, none moved, FLW-1002) and took 1 h 08 min 50 s at 37.2 GB at
most, exit status 0:

::

   PASS  frozen       6 of 6 items passed, 325 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pse-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   TARGETS PASS
   16 passed, 0 failed            (scan shift)
   XCHECK PASS

The final database is ``70726300a9f81ff1``, the hash of the other
machine's clean run of commit 260aef8; netlist ``8c7ef73928b8b1e5``, DEF
``af9fa3d58f11374f``; wire 721,954 um (721,952 um in ``runs/signoff.csv``,
within the record check's tolerance).

Result
------

All three of release 1.0's layouts rebuild from commit fbefedf to the same
SHA-256 as the other machine's clean run of 260aef8 on this machine image
(base ``e8622b44…``, ECO 1 ``a7eabea9…``, ECO 1 plus 2 ``70726300…``), and
each revision passes sign-off with the lock judged and every figure equal
to ``runs/signoff.csv`` (record 19, 20 and 20 items). Against runs r11 to
r14, made on the earlier image, the figures hold but not the hashes, as the
README states. Peak memory over the run was 38.9 GB in the first command
and 37.2 GB in the second; the wall time of a complete rebuild, without the
killed route, was not measured in one command (3 h 52 min up to the kill,
then 1 h 09 min for ECO 1 plus 2).
