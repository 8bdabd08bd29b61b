H1: hand-off views of both levels
=================================

``make handoff`` now builds the views of ``search_partition`` and
``boomslang`` under ``build/handoff/`` from the layouts that the last whole
sign-off runs judged, and ``make handoff-check`` loads them as an integration
would. Before anything is copied, the hand-off compares the checksums of each
level's DEF and GDS, and of the partition views that the top read, with the
inputs recorded by that level's sign-off run, and stops if one has changed
since. The layout targets are therefore no prerequisites of the hand-off, so
that it never rebuilds a layout that nobody has signed off.

The figures below are from the run in the fresh clone of F2 (commit
b946e88), right after its ``make signoff``: ``make handoff handoff-check``
ended with exit 0 in 99 s. There the partition's run passed, and the top's
ended OPEN with only the sign-off command's static drop open (a fault of the
command, see T4), so the top is handed off from its best routed database
without being signed off. A first version of the hand-off ran on the P3 and
T3 layouts. The copy of the flat IR report was added after F2 and checked in
the working checkout (70 files, check passed).

What was built
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - ``search_partition``
     - ``boomslang``
   * - GDS
     - the flow's stream, cells merged, SRAMs as empty abstracts
     - the flow's stream, with the partition GDS as eight instances
   * - LEF
     - the abstract that the top was built and signed off with
     - written from the final database, with the sign-off SPEF
   * - Liberty at SS, FF, TT
     - the views that the top's sign-off read, written from the flow's own
       extraction
     - written from the final database and the sign-off SPEF, with the
       partition's models of the same corner
   * - netlist
     - the sign-off run's export of the routed layout
     - the same
   * - SPEF at SS, FF, TT
     - the sign-off run's extraction
     - the same
   * - SDC
     - functional and shift mode, as sourced and as the timer wrote them
     - the same
   * - timing reports
     - setup at SS, hold at SS and FF, both modes, 20 worst ends each
     - the same, with the partitions as their models
   * - power, drop
     - the workload's power, both rails' drop reports and maps
     - the same
   * - flat timing
     - 
     - the flat timing and flat IR reports of both levels, copied

Each level's three SPEF files are one file: the sign-off run extracts once,
with OpenROAD's ``extract_parasitics`` and the platform's
``rcx_patterns.rules`` (the one set of RC rules that ASAP7 has), and uses it
at every corner. The corners differ by their Liberty alone. In all, the
hand-off holds 69 files (285.0 MB), each listed in ``MANIFEST.txt`` with its
size and SHA-256 checksum.

The timing sessions read the handed-off netlist, SPEF and SDC and agree with
sign-off:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level, mode
     - setup at SS
     - hold at SS
     - hold at FF
     - sign-off
   * - partition, ``func``
     - +151.4 ps
     - +24.0 ps
     - +5.9 ps
     - +152.0, +24.7, +6.3
   * - partition, ``shift``
     - +5,747.2 ps
     - +24.0 ps
     - +5.9 ps
     - 
   * - top, ``func``
     - +72.3 ps
     - +17.2 ps
     - +4.2 ps
     - +72.9, +17.3, +4.3
   * - top, ``shift``
     - +302.9 ps
     - +17.2 ps
     - +4.2 ps
     - 

The timer of these sessions reads up to 0.7 ps below sign-off's.

The workload draws 44.9 mW in a partition and 362.8 mW at the top, of which
359.0 mW is the partitions'. The drop maps take their worst point from the
analysis' own voltage file and agree with its report. The top's maps show the
sign-off command's model, in which each partition's current enters on its
centre line; the flat IR report beside them holds the project's own figures.

What the check loaded
---------------------

The check reads the partition's LEF with the kit's LEF, compares its 307
signal pins bit by bit with each of its three models, and links the top's
routed netlist against it. It does the same for the top's LEF and models
(416 signal pins). It then times the top with the partition's models in
OpenSTA at each corner, failing on any warning of the model read, the link,
the parasitics or the constraints::

    check-handoff: search_partition abstract 99.036 x 92.340 um, 307 signal pins as in 3 models
    check-handoff: boomslang linked with 8 instances of search_partition
    check-handoff: boomslang abstract 408.780 x 212.220 um, 416 signal pins as in 3 models
    check-handoff: linked boomslang, 19494 instances, 8 of search_partition
    check-handoff: boomslang func ss setup worst 72.9 ps, total negative 0.0 ps
    check-handoff: boomslang func ss hold worst 17.4 ps, total negative 0.0 ps
    check-handoff: boomslang func ff setup worst 258.4 ps, total negative 0.0 ps
    check-handoff: boomslang func ff hold worst 4.3 ps, total negative 0.0 ps
    check-handoff: boomslang func tt setup worst 206.8 ps, total negative 0.0 ps
    check-handoff: boomslang func tt hold worst 8.7 ps, total negative 0.0 ps

KLayout opens both GDS files and finds the top cell, the partition cell and
the die on the DIEAREA layer with nothing outside it (408.780 x 212.220 um
and 99.036 x 92.340 um), eight placed partitions, and no cell of the
withdrawn ``fakeram_256x128``. The manifest matched all 69 files. The check
took 79 s.

It was seen to fail on four bad copies of the hand-off, each through
``make handoff-check HANDOFF=...``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - message
   * - one checksum of the manifest changed
     - ``boomslang/boomslang_ss.lib does not match its checksum in the manifest``
   * - partition LEF cut at 30,000 bytes, manifest rewritten
     - ``search_partition.lef ends before END search_partition and END LIBRARY``
   * - typical SPEF of the top removed
     - ``missing or empty .../boomslang/boomslang_tt.spef``
   * - pin ``best_valid`` renamed in the partition's FF model
     - ``search_partition_ff.lib and the abstract differ: only in LEF best_valid, only in Liberty best_valid_late``

Run alone on the same renamed model, the timer session stopped at the link
(``link at ff gave 8 messages``, one ``port best_valid not found`` for each
partition), and OpenROAD stopped on the cut LEF with ``ODB-0292``.

What was not checked
--------------------

* The partition's models were written from the flow's own extraction, which
  the top's sign-off read, while the handed-off SPEF is the sign-off run's.
  The two were not compared.
* The source SDC files read the sign-off command's port-budget helper
  (``/opt/signoff/sdc.tcl``), so they read only where that is installed; the
  ``*_written.sdc`` copies stand alone but were not read back by the check.
* The top's timing models cover the functional mode only, and the model
  writer leaves out the ``set_max_delay`` path exceptions that name ``-to``,
  so the model may be tighter than the layout.
* The load check times the ``func`` mode alone, and judges no slack against
  a limit. It does not compare the GDS with the LEF pin by pin, and runs no
  DRC or LVS (sign-off ran both).
* The SRAMs have no layout in the platform, so both GDS files hold them as
  empty cells. Power, drop and typical-corner figures rest on the SRAMs'
  typical-only views and are estimates.
* The flat timing report is copied, not rerun. The hand-off only checks that
  it is newer than both levels' sign-off parasitics.
* The hand-off relies on the platform's cell views, which it does not
  include.
