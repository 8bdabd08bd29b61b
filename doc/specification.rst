Boomslang-ME design specification
=================================

Boomslang-ME is the second-field motion estimator of an interlaced H.264
contribution encoder. For each 16x16 field macroblock of a second field it runs
an integer-sample full search of ±32 pixels by ±8 field lines against four
reference fields, adds a motion-vector cost, and returns one winner per
reference. At the end of each field it also returns an explicit weight and
offset per reference for weighted prediction. The encoder carries two
instances, each serving four 1080i60 channels.

This document is the plan of the implementation: what each level contains, the
pipeline, the floorplan, the clocks and the power grid, with the sizes and
margins derived. What is seen at the ports and registers is specified in
*Boomslang-ME interface specification*, and what a chip integration team needs
to place the block is in *Boomslang-ME integration notes*.

Throughput
----------

A 1080i60 channel carries 60 fields a second of 540 lines by 1920 pixels, which
is 34 macroblock rows of 120 macroblocks (the last row holds 4 padding lines),
or 244,800 macroblocks a second. Four channels need 979,200 macroblocks a
second, so at 1.1 GHz the block has 1,123 cycles per macroblock. The
specification's limit of 1,100 cycles leaves 2% for the sender's gaps.

The search covers 64 x 16 = 1,024 candidates per reference. Eight partitions
share the work, two per reference, so each evaluates 512 candidates per
macroblock. With eight candidates a cycle, one read of a window line feeds one
group of eight candidates for one macroblock row, and a macroblock takes
16 offsets x 4 groups x 16 rows = 1,024 reads.

.. list-table:: Cycle budget per macroblock and partition
   :header-rows: 1
   :widths: 60 20

   * - item
     - cycles
   * - search reads
     - 1,024
   * - window update of one block (31 lines), one replayed read each
     - 31
   * - current-macroblock rows, one replayed read each
     - 16
   * - turnaround between macroblocks
     - at most 16
   * - steady state
     - at most 1,087
   * - first macroblock of a row (93 window beats)
     - 1,149
   * - average over a row of 120 macroblocks
     - at most 1,088

Candidates per cycle moves area most. Only eight divides the 32 horizontal
offsets of a half within the range of 6 to 10: at 6 or 7 the search takes 1,536
or 1,280 reads, and at 9 or 10 it still takes 1,024 while the extra lanes only
add area. The parameter ``CANDIDATES`` is therefore 8.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - level
     - content
   * - ``boomslang``
     - stream inputs with their skid buffers, window and packet steering,
       local-best queues, result merge with the motion-vector cost, result
       queue, weighted-prediction estimator with its divider, register ring
       node, ring-to-core crossing, core register file, reset control
   * - ``search_partition``
     - eight identical hardened instances ``u_partition_0`` to
       ``u_partition_7``; partition *p* serves reference ``p / 2`` and half
       ``p mod 2``, set by the straps ``reference`` and ``half``

Partition
---------

Memories
~~~~~~~~

Each partition holds its windows in four ``fakeram_256x64`` banks and its
current macroblocks in two ``fakeram7_128x64`` macros, all single-port. The
window of one channel is 31 lines of 64 pixels, or 8 words of 64 bits a line,
so four channels fill 4 x 31 x 8 = 992 of the 1,024 words of the four banks.
Bank *b* holds the word columns *w* with ``w mod 4 = b``, so any three adjacent
word columns, which hold the 23 reference pixels of one candidate group, lie in
three different banks and are read in one cycle. The current store holds two
macroblocks per channel, so the next packet of a channel can be written while
the current one is searched.

The withdrawn ``fakeram_256x128`` shape is used nowhere. The flow strips its
views from the run-time copy of the platform before synthesis, so any use of it
fails the build.

Pipeline
~~~~~~~~

A read fetches one word from every window bank and one row of the current
macroblock from both current macros. The pipeline from the read address to the
accumulated SAD is fixed at eight cycles, against the specification's limit of
nine.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - register
     - work in the cycle before
   * - 0
     - read address
     - sequencer
   * - 1
     - (macros)
     - address to the six macros
   * - 2
     - read data
     - macro access, 218 ps
   * - 3
     - aligned pixels
     - rotate four words, keep 23 pixels
   * - 4
     - pixel copies
     - fan-out towards 128 lanes
   * - 5
     - absolute differences
     - 8-bit subtract and absolute value
   * - 6
     - partial sums
     - four sums of four per candidate
   * - 7
     - row SAD
     - sum of four partial sums
   * - 8
     - accumulated SAD
     - add the row, cleared at row 0

After row 15 of a group, the eight accumulated SADs are compared and the
running best of the macroblock is updated. Ties are broken by the distance from
the parity-corrected predicted vector and then by search order. Without the
distance rule, every flat area would return the first vector searched, eight
lines up.

Writes against reads
~~~~~~~~~~~~~~~~~~~~

A write is known only when it reaches the partition's input register, by which
time the read address register already holds the next read. That read is
cancelled and issued again in the next cycle, and the cancelled slot travels
down the pipeline as a bubble. No stage ever stalls, so the pipeline depth is
the same for every read.

Top level
---------

Window steering
~~~~~~~~~~~~~~~

A reconstructed beat goes from the recon skid buffer through one column
register per reference column to the partition's input register, and is
written at the third edge after it was accepted. A read captured by the macros
one edge later returns the new pixels, so the path from the pin to a readable
window line is four cycles against the limit of five.

The steering holds a row-start update until the partition has searched every
macroblock whose update it has received, because a row start overwrites three
of the four slots. A one-block update overwrites only the slot that macroblock
``x-2`` was the last to read, so it may run one macroblock ahead. The sender
may therefore deliver the first two updates of a row before the first packet
without stopping either stream.

Result merge
~~~~~~~~~~~~

The merge takes the local bests of a macroblock in packet order, converts each
candidate index to a vector, corrects the vertical component of references 0
and 2 by two quarter samples, adds the cost ``lambda x (bits(dx) + bits(dy))``,
and picks the better half for each reference. It returns four words per
macroblock.

Weighted prediction
~~~~~~~~~~~~~~~~~~~

The estimator keeps per channel a current sum and four reference sums in each
of two banks, selected by the field sequence bit, so that the next field can
accumulate while the previous one is divided. One sequential divider computes
the weight and offset of each reference after the field's last macroblock.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.909 ns (``func``), 10 ns (``shift``)
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns
     - ring node and the ring side of the crossing, asynchronous to
       ``core_clk``

Register accesses cross between the domains by a four-phase request and
acknowledge handshake with two-flop synchronizers in each direction. The
address, write data and read data are held stable while the handshake is in
progress, so they cross as qualified data.

Each reset pin passes one two-flop synchronizer in its own domain. ASAP7 has no
scan flop with an asynchronous reset, so resets inside the logic are
synchronous. The synchronized core reset is pipelined through registers to the
partitions, and the top's own core logic is released one stage after the
partitions. A partition therefore never returns a local best from before a
reset to a merge that has already left it.

Every flip-flop is a scan flop. The 17 chains of the top run at 100 MHz in the
``shift`` mode: chains 0 to 15 on ``core_clk``, each through one of the two
chains of a partition and a share of the top's registers, and chain 16 on
``ring_clk`` through the ring domain. Clock gates use the kit's integrated gate
behind a wrapper, with ``scan_en`` as the test enable.

Floorplan
---------

Partition
~~~~~~~~~

The partition's interface is on its south edge in R0. Window banks 0 and 1
stand in a column on the west edge, mirrored (MY) so that their pins face east.
Banks 2 and 3 stand on the east edge in R0, pins facing west. The two
current-store macros sit side by side at the north of the centre, the left one
mirrored and the right one in R0, so that both pin edges face an 8 um channel
that opens south onto the difference lanes. The alignment network, the
difference lanes and the adder trees fill the centre, with the write path and
the sequencer near the south edge.

The height follows from the macro columns. Two window banks are 84 um tall, and
with 2 um halos between them and at the core edge the column needs 90.2 um of
core height. The first plan stacked a current-store macro on each column, which
needs 113.6 um, and with the partition's synthesized area that gave a top of
only 1.26:1. The width follows from the starting utilization of 52%, taken as
standard-cell area over the core area outside the macros and their halos. The
partition synthesizes to about 12,250 cells and 2,040 um\ :sup:`2`, which gives
a core of 96.9 x 90.2 um and a die of 99.0 x 92.3 um. The macros take
3,531 um\ :sup:`2`.

Top
~~~

The top is about 2:1, long edge south. The four reference columns run west to
east in reference order, with half 0 in the south row (MX, interface facing
north) and half 1 in the north row (R0, interface facing south). A horizontal
spine between the rows holds all of the top's logic, so every partition's
interface touches it. Over a partition the top has only M7, which runs north to
south, so every east-west signal of the top runs in the spine. The stream pins
on the south edge connect to the spine on M7 over the south row, and a row of
standard cells along the south edge holds the port buffers. Plain vertical
channels between partitions are at most 12 um wide.

Four partitions of 99.0 um with three channels of 3.4 um and the edge margins
give a width of 408.7 um. The height is two partitions of 92.3 um, the spine
and a two-row band of port buffers along the south edge, 212.2 um in all, so
the top is 1.93:1. The spine is 84 rows (22.7 um) tall. That height was set by
global routing after the clock tree: the busiest east-west cut carries about
550 to 680 nets, and a spine of 64 rows still had gcell edges over their track
count there.

Port budgets of the partition
-----------------------------

Every partition port is registered on both sides, and the top's clock tree
reaches each partition's clock pin early by the partition's own insertion
delay, so the registers on both sides of the boundary see the same edge. Of
the 909 ps period the top takes 500 ps for its clock-to-output and the wire
along the spine, and the partition keeps 409 ps, less uncertainty and setup,
for its pin-to-register and register-to-pin paths. The partition's
constraints therefore set 500 ps of input and output delay on its data ports,
counted from the mean clock arrival at its registers. Scan ports get 40% of
the period, as at the top.

Power
-----

Partitions route on M1 to M6, with their supply pins on M6. The top routes
signals on M1 to M7, and its grid uses M7, M8 and M9, with M8 and M9 carrying
power only. The block is fed by bumps on its M9 straps, laid out on a pad rule
of 16 um pads at least 27 um apart. The static drop limit of 3% per rail is
shared as 1.5% inside a partition and 1.5% at the top, because the two drops
add. The levels meet at the V6 arrays where the top's M7 straps land on the
partition's M6 straps, and those landings are the partition's supply pins:
the top's share runs from the bump to them, the partition's from them to its
cells. The M7 straps repeat every 11.376 um, a ninth of the column pitch, so
one pattern lands at the same place on every partition. The SRAMs are
specified at 2.5 mW per ``fakeram_256x64`` and 1.5 mW per
``fakeram7_128x64``, 13 mW per partition. Their own Liberty power on the
workload is above these figures, and the drop is judged with it.

Spare cells
-----------

Both levels carry spare cells, so that a later functional fix can be made in
the metal and via layers alone. The cells come in groups, and every group
holds the same 14 cells:

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 30 40 30

   * - role
     - cell
     - count
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
   * - buffer
     - ``BUFx4_ASAP7_75t_L``
     - 1
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - AND-OR
     - ``AO21x1_ASAP7_75t_L``
     - 1
   * - OR-AND
     - ``OA21x2_ASAP7_75t_L``
     - 1
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - hold buffer, as hold repair uses
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - scan flip-flop, as scan insertion uses
     - ``SDFHx1_ASAP7_75t_L``
     - 2
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1

A group is sized for a patch of a few registers and a few dozen gates. The
first change to the top, the ``weights_overrun`` field, was planned at four
flip-flops and about twenty-five gates, and took four flip-flops of two groups
and 34 gates of eight, all within about 75 um of the register file. The
cells are named ``spare_``\ *group*\ ``_``\ *role*\ ``_``\ *copy*, and the tie
``spare_``\ *group*\ ``_tie``.

The group's tie cell holds every gate input and both flip-flops' data inputs
low, and the gates' outputs are left open. The flip-flops are clocked by
``core_clk`` from the tree, take the chains' scan enable and stand on the scan
chains, so a flip-flop that a fix takes is already clocked, balanced and
scanned, and the fix changes neither the clock tree nor the chains.

The groups are placed after global placement, where the logic that a fix is
likely to touch has settled. A spare pin has no net of its own in the base,
so the router would give the tracks over it to other nets. Each group's gates
therefore stand fixed in runs, two sites apart, with a tap cell at each end of
a run and an M2 routing blockage in every gap, so that no other net's M2 wire
runs over a gate; the flip-flops follow each run, also fixed. A group takes
two rows at the top and three in the partition, and moves by whole sites
until it keeps clear of the grid's via stacks, by 1.0 um at the top and
0.5 um in the partition. The blockages are not drawn in the GDS, and a fix
that takes a spare may route over them. ``make spare-access`` routes a short
net from every spare pin of each routed base at once, on the ECO's layers,
and fails on any pin that cannot be reached.

* In the partition the groups cover the box that holds 90% of the difference
  lanes' and the write path's registers, in a grid of 3 by 4 with the groups
  about 16 um apart. That is 12 groups and 168 cells, 1.2% of the partition's
  standard cells.
* At the top, 17 groups stand along the middle of the spine and 17 in the
  south band of port buffers, both about 24 um apart, and 2 more over the ring
  node and the register file. That is 36 groups and 504 cells, 2.5% of the
  top's standard cells.

The partition's starting utilization of 52% is taken at the floorplan, before
the spares exist, and measures 51.9% of the 3,945 um\ :sup:`2` outside the
macros and halos. The spares add 21 um\ :sup:`2` of standard cells there,
which would make it 52.4%.

Size
----

The plan estimated about 24,000 cells per partition, 14,000 at the top and
about 206,000 placed cells in all, with 48 SRAMs. The design comes out at
about two thirds of that count with ``CANDIDATES`` at 8, the only value that
meets the throughput. Nothing was added to reach the estimate and no function
was cut to stay below it. The figures below come from ``make size-breakdown``
(a synthesis with every unit kept apart, which costs about 8% more cells than
the flat one) and ``make placed-cells`` on the final layouts.

.. list-table:: Cells by stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - partition
     - top
     - block, eight partitions and the top
   * - estimate of the plan
     - 24,000
     - 14,000
     - about 206,000 placed
   * - first synthesis, flat
     - 12,250
     - 15,371
     - 113,371
   * - synthesis with the units kept
     - 13,293
     - 16,296
     - 122,640
   * - placed standard cells, without taps, decaps and fillers, with spares
     - 14,231
     - 20,187
     - 134,035
   * - placed cells with taps, decaps and fillers
     - 28,992
     - 57,306
     - 289,242
   * - SRAMs
     - 6
     - 0
     - 48

In the partition the difference lanes take 6,522 of the 13,293 cells with the
units kept (49%): the pixel copies towards the lanes and 128 absolute differences of
8 bits. The accumulator with the adder trees (partial sums, row SADs and the
accumulated SAD of each candidate) takes 3,038 (23%), the pixel alignment 1,676
(13%), the local best 700, the write path 634, the packet table 599 and the
search sequencer 110. Of the cells 3,770 are registers. Layout then adds 168
spare cells, 995 hold buffers, 284 clock tree cells and 537 repair and port
buffers, so the placed partition has 14,231 standard cells.

At the top the weighted-prediction estimator takes 4,777 of 16,296 cells
(29%): the luma sums of both banks, their adders and the shared divider. The
recon steering takes 1,815, the result merge 1,578, the packet broadcast
1,517, the eight local-best queues 1,775, the result queue 989, the packet
queue 788, the register file 763, the two skid buffers 1,407 and the ring node
323. Of the cells 6,325 are registers. Layout adds 504 spare cells, 1,471
hold buffers, 607 clock tree cells, 1,885 repair and port buffers and 137 tie
cells.

The 1.25 GHz grade
------------------

The block also comes as a second speed grade with ``core_clk`` at 0.800 ns.
The grade has the function of release 1.2, with ``STATUS.weights_overrun``
made in gates rather than on spare cells, and the same modules, ports,
outline, pin positions and supply bumps as the 1.1 GHz block, so a chip takes
either grade without a change to its netlist or floorplan. Both levels keep
their spare groups. Only the sign-off configurations, the build folders and
the hand-off folder carry the suffix ``_1250mhz``.

The grade is built from its own copy of the sources: the frozen tree, then the
patch in ``eco/overrun/``, then the grade's own patch in ``grades/1250mhz/``.
The ECO's copy never sees the grade's patch, so release 1.2 rebuilds as it was
signed off.

Budgets at 0.800 ns
~~~~~~~~~~~~~~~~~~~

The uncertainty, corners and derates are those of the base. The stream delays
are the pixel fabric's own and do not scale with the period, so less of each
period is left inside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - budget
     - outside the block
     - inside at 0.909 ns
     - inside at 0.800 ns
   * - reconstruction inputs
     - 410 ps
     - 472 ps
     - 363 ps
   * - current-block inputs
     - 365 ps
     - 517 ps
     - 408 ps
   * - result outputs
     - 455 ps
     - 427 ps
     - 318 ps
   * - register ring, in and out
     - 4.0 ns of 10 ns
     - 6.0 ns
     - 6.0 ns
   * - scan ports, 40% of the period
     - 320 ps
     - 518 ps
     - 453 ps

The inside figures are the period less the outside delay and the 27 ps setup
uncertainty. At the partition's boundary the top takes 440 ps of the 800 ps
for its clock-to-output and the wire along the spine, and the partition keeps
360 ps for its pin-to-register and register-to-pin paths, against 500 and
409 ps at 0.909 ns. The reset pins keep a bound of one core period, 800 ps.

The ring node loads the request's address, write flag and data at least one
ring cycle before it raises ``request``, and the register file acts on them
only at the second core edge after its synchronizer's first stage has taken
``request``. The handshake therefore allows the held word two core cycles,
1,600 ps. The grade bounds the crossing at one core cycle, 800 ps, as the base
does at 909 ps, which leaves a cycle of margin. The read data and error flag
that cross back to the ring are bounded by one core period as well.

Clock-gate enables at the stream ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input stream enters a two-entry skid buffer whose entries are clocked
through clock gates. In the frozen sources the gates' enables include the
stream's valid pin. A clock gate's clock pin sees the edge about 140 ps before
the mean arrival at the flip-flops, which the port budgets count from, and its
setup is about 70 ps. At 0.800 ns the placed top with its clock tree missed by
60.6 ps from ``recon_valid`` into the tail entry's gate after repair, and the
routed top met it by 0.2 ps with every cell on the path SLVT. The grade's
patch takes the valid pin out of both enables: an entry's gate opens whenever
the entry may take new data, and an empty entry then takes the pins' data in
every cycle, which is read only once the same push sets its valid bit. The
valid pins then reach only flip-flops. What is seen at the ports, the
latencies and the throughput do not change.

Sizes of the grade
~~~~~~~~~~~~~~~~~~

The grade's partition synthesizes to 12,192 cells and places 14,149 standard
cells, 1.2% of them SLVT; its top synthesizes to 15,651 cells and places
21,190, 3.9% SLVT (run G3), against 12,249 and 14,321, and 15,452 and
20,125 at 1.1 GHz. The partition fills the fixed outline at 52.0% at the
floorplan. Its spare gates keep M3 and M4 free above them until the detailed
route is done, since the grade's placement took those tracks over two groups.

Power of the grade
~~~~~~~~~~~~~~~~~~

A chip that takes the grade keeps the 1.1 GHz block's supply, bumps and
thermal budget, so the grade may draw at most 32.4 mW per partition and
265.5 mW for the block on the sustained workload, about 2% above the 1.1 GHz
block. Eight partitions at 32.4 mW and the top's own 5.7 mW stay within the
block's figure.

Each SRAM view charges 1.345 pJ on every rising and every falling edge of the
macro's clock pin, whether or not ``ce_in`` is set, and 0.129 mW of leakage,
so a macro that is clocked in every cycle takes 3.49 mW at 1.25 GHz. A read
takes three of the four window banks, since the bank past the 23 pixels is
skipped, a window beat writes two, and about 5% of cycles carry no read. With
the workload's rows of eight macroblocks an update averages (93 + 7 x 31) / 8
= 38.75 beats, so over one macroblock of 1,083.6 cycles the window banks are
accessed on 1,024 x 3 + 38.75 x 2 = 3,150 of 4,334 bank-cycles (73%) and the
current store on 1,040 of 1,084 (96%).

The grade therefore clocks each SRAM through a gate of its own in
``window_bank`` and ``current_bank``, opened by the macro's ``ce_in``. The
enable is decoded from the write path's registers. The gate's test enable is
``scan_en``, so scan shift keeps every macro clock running. The gate sits
beside the macro as a leaf of the register tree, with the macro's clock
buffer between it and the pin. A gated macro takes its clock a little later
than the registers that drive its inputs, which the hold repair at the fast
corner covers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - power on the workload (estimate)
     - ungated SRAM clocks
     - gated SRAM clocks
   * - one window bank
     - 3.50 mW
     - 2.57 to 2.59 mW
   * - one current bank
     - 3.53 mW
     - 3.36 mW
   * - one partition
     - 36.2 mW
     - 32.1 mW
   * - block
     - 295.0 mW
     - 262.1 mW

The gated figures are those of run G3. A gated window bank still draws more
than the 2.5 mW that the static drop must take for it. All power figures rest on the typical-only SRAM views and
their per-edge model, so they are estimates.

Drop-in rule
~~~~~~~~~~~~

The grade's top has the base's outline (408.780 x 212.220 um), port order,
pin shapes and positions on the south and west edges, and supply bump shapes;
``make grade-drop-in`` compares its final DEF with the base's and fails on any
difference. The partition keeps its outline of 99.036 x 92.340 um, and its
macro and pin placement may differ from the base's.

The area-reduced derivative
---------------------------

A second chip takes the 1.1 GHz block in a smaller slot. The derivative has
the released block's function, that is the frozen sources with
``STATUS.weights_overrun`` made in gates, and the same modules, ports, pin
order, clocks, modes, constraints and targets. Only the outlines, the
starting utilization that they imply, the pin spacing and the supply bumps
differ. The top must fit in 79,500 um\ :sup:`2` and the partition in
8,300 um\ :sup:`2`, with the supply budget of the released block (32.4 mW
per partition, 265.5 mW for the block on the workload). The sign-off
configurations, build folders and hand-off folder carry the suffix
``_compact``; the modules keep their names.

The derivative is built from its own copy of the sources: the frozen tree,
then the patch in ``eco/overrun/``, synthesized as ordinary logic. That copy
holds exactly what the ECO's copy holds (``make compact-tree-equal``), so it
runs the testbench with the overrun case. No grade patch goes in. Its layout
settings in ``flow/search_partition/grade_compact.tcl`` and
``flow/boomslang/grade_compact.tcl`` replace the base's where they differ.

Partition floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrangement is the released one: window banks in the edge columns, the
current-store pair at the north of the centre opening south onto the
difference lanes, the interface on the south edge. The height stays at
92.340 um, since it is set by two window banks in a column. The width is the
widest on the 0.054 um site grid within the goal: 8,300 / 92.340 =
89.885 um, so 89.856 um (1,664 sites) and 8,297.3 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - released
     - derivative
   * - die
     - 99.036 x 92.340 um
     - 89.856 x 92.340 um
   * - core, 1.08 um margin
     - 96.876 x 90.180 um
     - 87.696 x 90.180 um
   * - each edge column with its halos
     - 20.72 um
     - 20.72 um
   * - centre between the columns
     - 55.436 um
     - 46.256 um
   * - current-store pair with halos and its 8 um channel
     - 45.44 um
     - 45.44 um, 0.82 um to spare
   * - area outside the macros and halos
     - 3,938 um\ :sup:`2`
     - 3,110 um\ :sup:`2`
   * - starting utilization (2,047 um\ :sup:`2` of cells)
     - 52%
     - 66%
   * - interface pins on M5
     - 307, 0.144 um apart
     - 307, 0.096 um apart

The keep-outs are those of the base: 2 um halos round every macro and at the
core edge. The narrower centre spreads the interface pins over two M5 tracks
each instead of three. Scan flops and port buffers bring the cells to about
76% of the free area before the tree, so global placement aims at a density
of 0.82. Global routing after the tree found the layout no more crowded than
the base's (2 tracks over the reserve against 8, none short), and the
partition ends at about 81% of the free area with its tree and hold buffers.
The ECO stage repairs hold to 7 ps, since sign-off timed a current-store data
pin at FF 2.5 ps below the flow's own extraction.

Top floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top follows the partitions. The column pitch is the partition width plus
at least 3 um, snapped up to 0.432 um (nine M5 pitches), so that every
partition's pins fall on the top's M5 tracks: 92.880 um, leaving channels of
3.024 um. Four columns and the 1.296 um edge margins give 371.088 um, and the
height stays at 212.220 um with the spine of 84 rows, because the east-west
nets at the busiest cut do not depend on the width. Global routing after the
tree found no gcell edge short of tracks, with the tightest spot at 114% of
what detailed routing can fill by the west column, so the spine keeps its 84
rows. The top is 78,752 um\ :sup:`2`, 0.9% below the goal, and 1.75:1. The
343 stream pins keep the base's order and bit order on M7, 1.024 um apart
instead of 1.152 um; the west pins stand in the spine as in the base. The
ECO stage repairs hold to 14 ps, as in the 1.25 GHz grade, because the input
ports' hold reads lower in flat timing than at the top alone.

Power grid and bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M7 straps keep their rule of one pattern landing alike on every
partition: their pitch is 10.320 um, a ninth of the column pitch, so each of
a partition's 17 M6 straps per rail again takes nine V6 landings, 153 per
rail. The bump map is laid out again for the narrower die on the base's pad
rule (16 um pads at least 27 um apart, eight staggered rows, each bump on an
M9 strap of its rail) in ``flow/boomslang/feed_map_compact.csv``: 52 VDD and
56 VSS bumps, against 60 of each on the released block. That map is the
derivative's statement of the chip's bumps. The drop is shared as in the
base, 1.5% per level and rail and 3% flat, with at least 2.5 mW per
``fakeram_256x64`` and 1.5 mW per ``fakeram7_128x64``.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the released counts, 12 groups (168 cells) per partition
and 36 groups (504 cells) at the top, so a later fix has the same resources.
At the released pitch the narrower lanes would hold only 6 groups, so the
settings fix a grid of three columns and four rows over the difference lanes
and the write path, and 17 groups along the spine, 17 in the south band and 2
over the register file at the top. Every level's placement stops on another
count.

RTL freeze
----------

The RTL is frozen at commit ca586f0. The outline is fixed with it: the top is
408.780 x 212.220 um (86,751 um\ :sup:`2`) and each partition 99.036 x
92.340 um (9,145 um\ :sup:`2`). A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in runs/.
