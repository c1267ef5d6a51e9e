==============
Hand-off views
==============

Chip integration receives Balisaur-ITC as one GDS of ``itc_top`` with its four
``itc_bank`` instances, the bank's abstract and timing views, and the netlist,
parasitics and constraints of both levels. ``make handoff`` builds the set into
``HANDOFF_DIR`` (``build/handoff``) from the final databases in ``HANDOFF_TOP`` and
``HANDOFF_BANK`` (``build/itc_top`` and ``build/itc_bank``), reads every view back
with a tool other than the one that wrote it, and writes ``MANIFEST.txt`` last.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Made from
     - Read back by
   * - ``itc_top.gds``
     - the top's ``6_final.gds``, copied
     - KLayout
   * - ``itc_bank.lef``
     - the bank's ``6_final.odb``, ``write_abstract_lef`` (``make bank_views``)
     - KLayout
   * - ``itc_bank_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the bank's ``6_final.odb`` and SPEF, ``write_timing_model``, SS, TT and FF
       each in its own session (``make bank_views``)
     - sta
   * - ``itc_top.v``, ``itc_bank.v``
     - ``6_final.v`` of each level, copied
     - sta, in the SPEF and SDC reads
   * - ``itc_top.spef``, ``itc_bank.spef``
     - ``6_final.spef`` of each level, copied
     - sta
   * - ``itc_top_{func,shift,bist}.sdc``, ``itc_bank_{func,shift,bist}.sdc``
     - the mode's file in ``constraints/`` on the final database, ``write_sdc``
     - sta
   * - ``CHECK.txt``
     - the read-back, one line per view
     -

The top's GDS already holds the bank. ``flow/gds.py`` streams each bank instance from
the bank's own GDS and stops when it is missing, so no merge step is needed. The
read-back compares the ``itc_bank`` cell in the top's GDS with the bank's
``6_final.gds`` (instances per cell, shapes per layer and outline). The SRAMs are empty
cells of their own names, because the kit has no layout for them.

The flow extracts each level once, with the kit's one rule set at its one process
corner. The final stage reads that SPEF at SS and FF, and sign-off at SS, TT and FF.
There is therefore one SPEF per level and no per-corner set, and the manifest says so.

The mode files in ``constraints/`` set the port budgets against the register nearest
the mean clock arrival, which a helper of the sign-off tool finds. The hand-off SDC is
written by ``scripts/handoff_sdc.tcl`` after the mode is read as the final stage reads
it: final database, SPEF at SS and FF, propagated clocks. The reference registers then
appear as plain pin names, and the file needs no helper. Times are in ps and
capacitances in fF, the units of the kit's standard cell libraries, which must be read
first. There is one session per mode, because the top's shift constraints can't follow
func in one session.

Building
========

The final files are copied into ``HANDOFF_WORK`` (``build/handoff_work``) before
anything else, and every view is made from the copies. ``bank_views`` runs there with
``VIEW_KEEP`` naming the copied database and GDS, so make takes them as they are and
never reaches for the stages behind them. Nothing in ``HANDOFF_TOP`` or
``HANDOFF_BANK`` is written. Point them at any complete build:

.. code-block:: sh

   make handoff HANDOFF_TOP=/path/to/itc_top HANDOFF_BANK=/path/to/itc_bank NUM_THREADS=2

The Liberty and abstract follow the checksums of the copied database, and each SDC
follows the checksums of the database, SPEF, mode file and script, as in the flow.

``MANIFEST.txt`` lists every file with its size, SHA-256, run and commit. The commit
is ``git rev-parse HEAD``, marked ``-dirty`` when tracked files have changes, and the
run is ``HANDOFF_RUN`` or the commit when that is empty. A file whose checksum is the
same as in the last manifest keeps the run and commit given there, since this run did
not change it.

Read-back
=========

``scripts/handoff_check.py`` runs every check and fails on any one of them. Every sta
session fails on any warning or error other than the kit's known STA-1212, on a
non-zero exit, and on a log that stops before its last line.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Pass condition
   * - GDS
     - one top cell ``itc_top``, exactly 4 ``itc_bank`` instances, 42 SRAM instances
       (10 in each bank, 2 at the top), and the ``itc_bank`` cell the same as the
       bank's own GDS
   * - LEF
     - one macro ``itc_bank``, a pin for every port bit of ``itc_bank.v`` and no other
       pin but VDD and VSS, size equal to the outline of the bank's GDS
   * - Liberty
     - a wrapper made from the ports of ``itc_bank.v`` links to the cell
       ``itc_bank_<corner>/itc_bank``, the cell has no pin beyond the ports but VDD and
       VSS, and ``report_checks`` finds a path with zero budgets outside
   * - SPEF
     - ``read_spef`` on the level's netlist (the top's with the SS bank view), no
       partially annotated driver, and every unannotated driver on a net without a
       load, at most 1 in the bank and 26 in the top
   * - SDC
     - ``read_sdc`` on the level's netlist and SPEF at SS without a warning (an object
       not found is one), ``report_checks`` finds a path, and the worst and total
       setup and hold slack at SS are those of the final stage's report within 0.1 ps

The final stage reports func and bist for both levels and shift for the top, so the
bank's shift SDC is read and timed but has no figures to match.

The 26 unannotated drivers of the top are 6 AHB inputs that the register port
ignores, 4 bank outputs on each bank that the top leaves open, and the 4 buffers that
keep the ``bist_active`` net for the constraints. The bank's one is ``test_mode``.
sta has no LEF reader, so KLayout reads the abstract.

Each case in ``tests/cases/`` replaces one view, and ``make handoff`` stops unless the
check fails on it with the message that the case is made for.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Expected failure
   * - ``handoff_three_banks.py``
     - writes a top with three instances of the bank's layout at run time: 3
       ``itc_bank`` instances, not 4
   * - ``handoff_short.lef``
     - netlist ports without a pin, and a size other than the bank's GDS
   * - ``handoff_truncated.lib``
     - sta stops on the unterminated group
   * - ``handoff_wrong_net.spef``
     - a net not found, and unannotated drivers with loads
   * - ``handoff_missing_port.sdc``
     - port ``cmd_retry`` not found
   * - ``handoff_fast_clock.sdc``
     - reads clean in place of the bank's bist SDC, but its slacks are not the final
       stage's

Figures
=======

``make handoff`` was run from an empty ``build/handoff`` on the final databases of R22
(top) and R21 (bank), both rebuilt identically in R23, with ``NUM_THREADS=2``. The
rewritten abstract and the three Liberty files are byte for byte those of the R23 bank
build. Every slack below rests on the typical-only SRAM views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Read-back
   * - ``itc_top.gds``
     - 169 cells, 4 ``itc_bank``, 42 SRAMs (``fakeram_256x128`` 20,
       ``fakeram_256x64`` 4, ``fakeram7_64x28`` 16, ``fakeregfile_64x64`` 2),
       6,250,860 instances in all, ``itc_bank`` the same as the bank's GDS
   * - ``itc_bank.lef``
     - 183.060 x 122.040 um, 1,341 pins (1,339 port bits, VDD, VSS)
   * - ``itc_bank_*.lib``
     - 1,336 endpoints timed in each, worst setup with zero budgets 317.4 ps (SS),
       415.2 ps (TT), 474.7 ps (FF)
   * - ``itc_bank.spef``
     - 29,357 nets onto 29,358 of the netlist, 1 unannotated driver
   * - ``itc_top.spef``
     - 64,832 nets onto 64,862 of the netlist, 26 unannotated drivers
   * - ``itc_bank_*.sdc``
     - 4,033, 4,032 and 4,033 commands (func, shift, bist), read clean
   * - ``itc_top_*.sdc``
     - 6,931, 6,913 and 6,931 commands, read clean, clocks ``hclk`` and ``rt_clk``
       (``rt_clk`` alone in shift)

The slacks at SS from the hand-off SDC and SPEF in sta (ps):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Level and mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - ``itc_bank`` func
     - -108.4
     - -137.5
     - 23.6
     - 0.0
   * - ``itc_bank`` bist
     - -108.4
     - -244.2
     - 23.6
     - 0.0
   * - ``itc_bank`` shift
     - 5,728.9
     - 0.0
     - 24.9
     - 0.0
   * - ``itc_top`` func
     - -95.5
     - -1,558.1
     - -110.8
     - -14,328.8
   * - ``itc_top`` bist
     - -95.5
     - -1,558.1
     - -110.8
     - -14,328.8
   * - ``itc_top`` shift
     - 425.8
     - 0.0
     - -110.8
     - -4,843.3

All but the bank's shift row are equal to the final stage's own report. The hand-off
does not change the timing, and the misses in this table are those of the final
databases.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Wall time
     - Peak memory
   * - ``make handoff`` from an empty ``build/handoff``
     - 864 s
     - 3.8 GB
   * - bank views (LEF, SS, FF, TT)
     - 7, 26, 24, 28 s
     -
   * - bank SDC (func, shift, bist)
     - 46, 43, 43 s
     -
   * - top SDC (func, shift, bist)
     - 146, 124, 137 s
     - 3.8 GB
   * - read-back, two sessions at a time
     - 170 s
     - 1.9 GB
   * - bad cases
     - 68 s
     - 0.5 GB
   * - ``make handoff`` again with nothing to rebuild
     - 236 s
     - 1.9 GB

The peak is the top's SDC session, and the read-back peak is the KLayout read of the
top GDS. The hand-off folder holds 637 MB, and the copies in ``HANDOFF_WORK`` take
1.7 GB.

Not covered
===========

* The Liberty read-back checks the cell's pins and that its arcs form paths. It does
  not compare the arcs with the bank's own timing.
* The SPEF and SDC files are read at SS only. The FF figures of the final stage come
  from a session with both corners loaded, which moves FF hold by a few picoseconds,
  so they are not compared.
* The GDS is not checked for DRC or LVS here.
