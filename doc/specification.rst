..
   ==========================================================================
   specification.rst : design, sizes and budgets of Brivel-GPE
   ==========================================================================

========================
Brivel-GPE specification
========================

1. Design
=========

Brivel-GPE enforces group-based policy on the frames of six ingress pipes
of a campus switch ASIC. It is built in ASAP7 for a core clock of 1.0 GHz
at the SS corner (0.63 V, 100 C). The pipe partition ``gpe_pipe`` is
hardened once and placed six times (``u_pipe0`` to ``u_pipe5``) in the top
level ``brivel_gpe``, which holds the logic that the pipes share. The
ports, formats, registers and ordering rules of both levels are given in
the Brivel-GPE interface specification and are not repeated here.

The two levels are sized as below at S = 5. The partition's cell count is
the logic cell count of run 01 and its outline the die of run 03. The top's
cell count is an estimate, and so is the sum. The top's outline is the
planned one (section 10.2).

====================  =========  ==========  ==========  ===============  ==================
Level                 Instances  Cells       Macros      Outline (um)     Routing
====================  =========  ==========  ==========  ===============  ==================
``gpe_pipe``          6          11,126      15          146.0 x 177.1    M1 to M6
``brivel_gpe`` logic  1          13,000      none        957.6 x 319.1    M1 to M7, M8 and
                                                                          M9 for power
whole design                     80,000      90
====================  =========  ==========  ==========  ===============  ==================

Each pipe takes one descriptor per cycle, and the six pipes together take
6 G descriptors/s. A minimum frame of 64 bytes with 20 bytes of preamble and
gap occupies 672 bits of line, and 3.2 Tb/s is therefore 4.76 G frames/s,
which the pipes cover with 26% to spare.

1.1 Stage count
---------------

The number S of comparator stages (parameter ``NUM_STAGES`` of
``gpe_pipe``) is the sizing parameter and may be 3, 4 or 5. At the first
synthesis the partition is synthesized at all three values, before any
floorplan work, and S is set to the value whose partition cell count comes
nearest 22,000. The stage count is 5 in this release.

Run 01 gave 8,701, 9,857 and 11,126 logic cells at S = 3, 4 and 5. No
count comes near 22,000, and the RTL is neither padded nor cut to reach
it. The count at S = 5 is the nearest, so S = 5 is used.

The figures that follow from S are listed below. Each is derived in the
section that covers it.

============================  ===========================  =======  =======  =======
Figure                        Function of S                S = 3    S = 4    S = 5
============================  ===========================  =======  =======  =======
latency at partition ports    3 + 2S cycles                9        11       13
macros per partition          10 + S                       13       14       15
macros in the design          6(10 + S)                    78       84       90
macro area per partition      2,949.4 + 1,556.1S um2       7,618    9,174    10,730
BIST pass                     10(1,536 + 64S) cycles       17,280   17,920   18,560
SRAM power per partition      14 + 2.5S mW                 21.5     24.0     26.5
============================  ===========================  =======  =======  =======

The SRAM power rests on the estimated macro powers of section 11.

2. Partition pipeline
=====================

The partition accepts one 128-bit descriptor per cycle and returns one
32-bit verdict per cycle, in order. The stage of each edge is given in the
interface specification, section 3.2. Three edges lead to the first rule
read (descriptor register with the group range check, matrix read, cell
register). Each comparator stage takes two more (rule read, compare), and
the verdict register is written at edge 3 + 2S. That is 13 cycles at
S = 5, which meets the limit of 13 cycles at the partition ports with no
cycle to spare. A further cycle in the compare of each stage would add S
cycles (18 at S = 5), which the limit does not allow.

The pipeline never stalls. ``desc_ready`` is a registered credit that is
high only while the verdict queue has room for every descriptor and command
slot in flight. Backpressure at the verdict port therefore never stops a
macro read half way. A command that touches a macro takes the place of one
descriptor (section 5).

Only the addressed matrix bank and the addressed counter macro are enabled
on a descriptor, and a stage whose chain has already matched does not read
its macro. A descriptor with a group index of 32 or above still reads the
matrix at the aliased address. Its count enable is cleared, which leaves the
aliased cell's counter unchanged, and its verdict carries the out-of-range
action and code.

3. Memories
===========

The partition uses three macros of the ASAP7 kit, listed below. Each is
instantiated through a wrapper, which also switches it to the BIST engine
and forces its enables low while ``scan_en`` is high.

======================  =============  ==========  =====  ===================================
Macro                   Size (um)      Area (um2)  Count  Contents
======================  =============  ==========  =====  ===================================
``fakeram7_64x256``     33.25 x 46.80  1,556.1     S      rule stage k, word p holding rules
                                                          4k to 4k + 3 of chain p
``fakeram7_256x32``     8.36 x 42.00   351.1       2      matrix bank ``d[4]``, two cells a
                                                          word
``fakeregfile_128x64``  8.36 x 33.60   280.9       8      counter words of the cells whose
                                                          ``c[9:7]`` is the macro index
======================  =============  ==========  =====  ===================================

A partition therefore holds 10 + S macros and the design 6(10 + S), which
is 15 and 90 at S = 5. The macro area of one partition at S = 5 is as
follows::

   5 x 33.25 x 46.80 + 2 x 8.36 x 42.00 + 8 x 8.36 x 33.60
      = 7,781 + 702 + 2,247 = 10,730 um2

Each stage adds 1,556 um2, giving 7,618 um2 at S = 3 and 9,174 um2 at
S = 4.

The rule and matrix macros are single-port. The counter register file has
a read port and a write port. The read of one descriptor and the write of
the descriptor two slots ahead share a cycle. The kit's SRAM views are
typical only, and figures that rest on them are marked as estimates.

4. Counters and read-back
=========================

Each of the 1,024 cells owns a 64-bit counter word, laid out as in the
interface specification, section 2.5. The counter read is issued at edge
2, the sum is registered at edge 3 and the word is written at edge 4. A
descriptor one or two slots behind on the same cell takes its starting
value from the sum register or the write register instead of the macro, so
hits on one cell in consecutive cycles are counted exactly. The loop from
the forward select through the 36-bit add back to the sum register closes
in one cycle and cannot be pipelined.

The SRAM models return unknown data on a read of the address written in
the same cycle. A missing forward therefore shows up in the testbench as an
unknown count instead of passing unseen.

A COUNTER_READ reads its cell in its own pipeline slot through the same
forwarding path. It includes every descriptor accepted before the slot, and
with the clear option the same slot writes zero. The top adds the six
partitions' words with the frame counts modulo 2^28 and the byte counts
modulo 2^36, the widths of one pipe's counters. The difference of two
readings is then correct while fewer than 2^28 frames and 2^36 bytes have
been counted between them. One AHB-Lite request issues one read-back,
and the result is held in a fabric-side snapshot that software reads as
two words.

5. Table writes
===============

The top drives one registered command bus to all six partitions, which
capture it at their south edge. One command is in flight at a time. The
operations and the cases in which they fail are given in the interface
specification, section 3.3.

A rule word holds four 64-bit rules, and a command carries 32 data bits.
Each partition assembles the word in a 256-bit staging register from eight
beats and keeps a mask of the beats received. A commit writes the staged
word only when all eight beats are present. The mask is cleared by every
commit and by a core reset. A word is therefore never written from beats
of which some were lost in a reset. A matrix word of two cells is written
by a single command.

A counter preset uses the same staging register. Its 64-bit value is
loaded as two 32-bit beats (beats 0 and 1), and one COUNTER_PRESET writes
all 64 bits in one pipeline slot. Without both beats it fails with ERROR
and writes nothing. Frame and byte count change together, and no hit is
counted on a half-written word.

A command that touches a macro takes one pipeline slot. The partition
holds ``desc_ready`` low for one cycle and injects the command into the
empty slot, which reaches each macro at the edge at which a descriptor
would read it. Descriptors accepted before the slot see the old contents
and those after it the new.

6. Top level units
==================

The top's own logic is listed below with its clock and place.

==============================  ==============  ======================  ==========================================
Unit                            Clock           Place                   Function
==============================  ==============  ======================  ==========================================
AHB-Lite slave                  ``fabric_clk``  spine, south            register map, command issue, snapshot
command crossing                both            spine                   four-phase handshake (section 8)
command broadcast               ``core_clk``    spine                   command bus, response merge, BIST refusal
read-back adder                 ``core_clk``    spine                   six-pipe sums modulo 2^28 and 2^36
configuration                   ``core_clk``    spine                   pipe enables, out-of-range action, core
                                                                        reset flag
BIST control                    ``core_clk``    spine                   ``bist_mode`` to each pipe, entry hold-off
TAP                             ``tck``         spine, south            IDCODE, TEST_CTRL, BIST_STATUS, BYPASS
shift generator, clock muxes    ``clk``         spine                   three shift phases, ``shift_a_out``
core reset synchronizer         ``core_clk``    spine                   ``rst_n``, asserted at once
descriptor slices (6)           ``core_clk``    corridor, west end      full-throughput two-entry register slice
verdict slices (6)              ``core_clk``    corridor, east end      full-throughput two-entry register slice
==============================  ==============  ======================  ==========================================

A pipe-enable bit for each pipe gates its input ready. The pipe's
descriptor ready is low by the time a WRITE_CONFIG that clears its bit is
answered, and every descriptor taken before then gets its verdict. The bit
is cleared by a core reset and by BIST entry, and software sets it after
loading the tables. The slices add one cycle each way at the top ports and give the
partition ports a full cycle for the wire to the slice. A slice holds two
entries, written under a write pointer and read through a 2:1 select
under a read pointer. The ready input reaches only the pointer, count and
ready flops, never the data enables, because it arrives late from a
partition up to 850 um away. At its ports a slice behaves exactly as a
register with a skid buffer.

7. Clocks, modes and resets
===========================

7.1 Clocks
----------

The clocks are named as below in all constraint files.

=================================  ===============================  =======  ===============  ======================================
Clock                              Source                           Period   Modes            Registers
=================================  ===============================  =======  ===============  ======================================
``core_clk``                       port ``clk``                     1.0 ns   all              pipes, command and read-back logic,
                                                                                              slices, shift generator
``fabric_clk``                     port ``hclk``                    2.0 ns   all              AHB-Lite slave, fabric side of the
                                                                                              crossing
``tck``                            port ``tck``                     40 ns    all              TAP
``shift_a``, ``shift_b``,          shift generator, from            10 ns    shift, capture   every scanned flop in test modes
``shift_c``                        ``core_clk``
``shift_clk``                      port ``clk`` of ``gpe_pipe``     10 ns    shift, capture   the partition in its own constraints
=================================  ===============================  =======  ===============  ======================================

``core_clk``, ``fabric_clk`` and ``tck`` are asynchronous to each other.
The shift generator is clocked by ``clk`` ahead of every clock mux, is not
scanned and divides by ten. Its registers hang on a clock tap of their own,
padded to the mean clock arrival of the core registers, so ``shift_a_out``
is timed like every other core port. ``shift_b`` follows ``shift_a`` by 1.5 ns (one
cycle and a falling edge) and ``shift_c`` follows by 3.0 ns. A clock mux
for each group of flops, selected by ``scan_mode`` alone, switches between
the functional clock and its phase. Clock muxes, clock gates and
synchronizers are instantiated through wrappers.

7.2 Modes
---------

Each mode has its own constraint file and case analysis, as given below.
``scan_mode`` and ``bist_mode`` are bits of TEST_CTRL, and their case
values are set on its outputs.

=========  ===========  =========  ===========  ============================================
Mode       scan_mode    scan_en    bist_mode    Clocks defined at the top
=========  ===========  =========  ===========  ============================================
func       0            0          0            ``core_clk``, ``fabric_clk``, ``tck``
bist       0            0          1            ``core_clk``, ``fabric_clk``, ``tck``
shift      1            1          0            ``core_clk``, ``fabric_clk``, ``tck``,
                                                ``shift_a``, ``shift_b``, ``shift_c``
capture    1            free       0            ``core_clk``, ``fabric_clk``, ``tck``,
                                                ``shift_a``, ``shift_b``, ``shift_c``
=========  ===========  =========  ===========  ============================================

The three functional clocks are defined in all four modes because the shift
generator, the TAP and the synchronizer stages, which are not scanned, run
on them throughout. The partition defines ``core_clk`` in func and bist
and ``shift_clk`` in shift and capture. ``scan_en`` is left free in
capture and timed against the phase clocks there, because an inserted
enable must not be constant in all modes. Capture is timed for one
capture pulse (stuck-at test). BIST runs at the core rate.

7.3 Resets
----------

Every scanned flop has a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. ``rst_n`` passes a two-flop reset synchronizer whose
stages it clears asynchronously, so the synchronized core reset falls with
``rst_n`` and every core register takes it at the next edge, while the
release passes both stages. ``scan_mode`` bypasses the synchronizer. The
partition's ``rst_n`` is the top's synchronized core reset and is timed as
a synchronous input. ``hresetn`` needs no synchronizer, because AHB-Lite
releases it synchronously after a rising edge of ``hclk`` and a master may
place a transfer at the next edge. The fabric registers take it as a
synchronous reset, and it is timed as an AHB-Lite input. The TAP resets
asynchronously on ``trst_n`` and is not scanned.

At power-up ``trst_n`` must be low before ``rst_n`` is released, since
TEST_CTRL is cleared only by the TAP reset. ``rst_n`` must be released
after ``hresetn``, with both clocks running. Until an ``hclk`` edge has
sampled ``hresetn`` low, the request of the command crossing is unknown,
and a core that leaves reset earlier can capture an unknown command.

A reset of one domain alone leaves the other domains running, and no port
accepts a transfer while the logic behind it is in reset. The effect of
each reset alone is summarized below. What it looks like at the ports is
given in the interface specification, section 4.5.

======  ===========  ======================================  ==============================================
Domain  Reset        Cleared                                 Seen by the rest of the design
======  ===========  ======================================  ==============================================
core    ``rst_n``    partition pipelines, staging masks,     Descriptor ready and verdict valid stay low at
                     verdict queues and BIST state,          every pipe. A command request is completed with
                     slices, pipe enables, out-of-range      the abort flag and ERROR. The core reset flag
                     action                                  is set. Tables and counters are kept.
fabric  ``hresetn``  AHB-Lite registers, the request of      The slave takes no transfer. A command already
                     the crossing                            captured by the core completes and its result
                                                             is dropped. Command issue is held off until
                                                             the crossing is idle (section 8).
TAP     ``trst_n``   TEST_CTRL and the TAP registers         ``scan_mode`` and ``bist_mode`` fall. A pass in
                                                             progress is aborted and the pipe enables of the
                                                             pipes in BIST stay clear.
======  ===========  ======================================  ==============================================

The core side of the crossing answers a request that meets a core reset,
or arrives during one, with its abort flag. The AHB-Lite transfer then
ends with ERROR instead of waiting on a domain in reset.

8. Crossings
============

The crossings between the three clocks and the asynchronous inputs are
listed below with their schemes. None is waived.

==========================  ===============  ==================================================
Signal                      Direction        Scheme
==========================  ===============  ==================================================
command request             fabric to core   four-phase handshake, request through a two-flop
                                             synchronizer, command registers held stable
acknowledge, busy           core to fabric   two-flop synchronizers
response, counter word      core to fabric   held while the acknowledge is high, loaded after
                                             the synchronized acknowledge
``bist_mode``, pipe mask    TCK to core      ``bist_mode`` through a two-flop synchronizer, the
                                             mask sampled at its synchronized rising edge
BIST status                 core to TCK      done through a two-flop synchronizer, fail and the
                                             macro index read as data qualified by it, loaded
                                             with the done bit that the TAP reads
core reset flag             core to fabric   two-flop synchronizer on a sticky level
pipe enables in STATUS      core to fabric   two-flop synchronizer for each bit, since the bits
                                             are independent levels
``rst_n``                   port to core     two-flop reset synchronizer, cleared at once by
                                             ``rst_n`` and released through both stages,
                                             bypassed in scan mode
``trst_n``                  port to TAP      asynchronous reset, released with ``tms`` high so
                                             that the TAP stays in Test-Logic-Reset
``scan_mode``               TCK to all       static in each mode, set by case analysis
==========================  ===============  ==================================================

TEST_CTRL updates ``bist_mode`` and the mask at the same Update-DR, so the
mask is stable by the time the synchronized level rises.

The command crossing follows the usual four-phase rules. The fabric side
never withdraws a request on its own, and the core side completes every
request it has seen. A fabric reset alone must not let the core sample a
command while it changes. The crossing therefore follows these rules:

* The command registers have no reset and are loaded only while the
  crossing is idle.
* The request is cleared by the fabric reset.
* The core side captures the command in the first cycle in which it sees
  the synchronized request while idle, and raises a busy level that is
  synchronized back to the fabric side.
* After a fabric reset the fabric side treats the crossing as busy while
  its request, the synchronized acknowledge or the synchronized busy level
  is high, and for 4 fabric cycles after the reset ends. The 4 cycles
  cover a busy level that is still in its synchronizer when the reset ends.
* A command that the core side has captured completes intact and its
  result is dropped. A command that it has not captured is not executed.

9. Memory BIST
==============

Each partition has a March C- controller that tests its 10 + S macros one
after another at the core rate, both ports of each counter macro included.
March C- takes 10 operations per word, and one pass takes the number of
cycles below, about 19 us at S = 5, with no idle cycle between macros::

   10 x (2 x 256 + S x 64 + 8 x 128) = 18,560 cycles at S = 5

The test order of the macros and the status outputs are given in the
interface specification, section 3.4.

The top raises a pipe's ``bist_mode`` when the synchronized ``bist_mode``
of TEST_CTRL is high and the pipe's mask bit is set, and only after the
response of any command already broadcast has arrived. It also waits until
the pipe's descriptor slice, which takes no new descriptor from the request
on, has passed its last descriptor to the partition, which may wait on the
verdict port. The partition
starts on that rising edge. It drops ``desc_ready``, waits until the
pipeline and the verdict queue are empty, and only then switches the SRAM
wrappers to the BIST inputs. BIST entry also clears the pipe's enable bit. While a pipe is in BIST,
WRITE_CONFIG leaves its enable bit clear.
When a command and a BIST entry fall due in one cycle, the command is
broadcast first and the entry waits for its response.

While any pipe is in BIST, the top refuses counter and table commands (ops
1 to 5) with ERROR before they are broadcast. A pipe counts as in BIST at
the top from the cycle its ``bist_mode`` is raised until the partition has
left BIST after it falls. With entry held off and commands refused at the
top, an ERROR never leaves the tables or counters of the pipes still in
traffic changed. The partition's own ERROR for a command in BIST remains
as a second guard.

A pass ends at its last March element, on ``bist_mode`` falling, or on a
TAP reset. After any of these the pipe-enable bit stays clear, because the
macros hold test patterns, and software reloads the tables before it sets
the bit again. After a core reset with bist_mode still set in TEST_CTRL,
the top raises ``bist_mode`` again for the masked pipes and a new pass
runs.

10. Floorplan
=============

10.1 Partition
--------------

The partition core is sized from its placed cells, its clock tree and hold
buffers and its own macros at 53% utilization. The sizes at S = 5 are
derived below from the cell areas of run 03. The cells at global placement
include the scan flops, taps, ties and port buffers that synthesis does not
add.

==================================================  ==========
Item                                                Area (um2)
==================================================  ==========
synthesized cells (run 03)                          1,261
cells at global placement (run 03)                  1,964
clock tree and hold buffers allowed                 290
macros                                              10,730
sum of placed cells, buffers and macros             12,984
core at 53% utilization, 12,984 / 0.53              24,500
core outline, 141.7 x 172.8 um                      24,485
==================================================  ==========

The height of 172.8 um is set by the east rule column (93.6 um) above the
two counter rows with the spine band (75.8 um) and two macro halos. It is
a multiple of 2.16 um, so that rows and M4 tracks meet the macros alike.
With a margin of 2.16 um on each side the die is 146.0 x 177.1 um. Run 03
placed the partition at 51.8% utilization, and the floorplan check accepts
53% within 3 points. A stage more or less moves the core by about
2,900 um2 (1,556 / 0.53).

From RTL freeze the die is a goal of sign-off: ``die_area_um2`` at most
146.016 x 177.12 = 25,862.4 um2, in the partition's sign-off
configuration. Run 13 measured 25,862.35 um2 with 53.1% utilization. A
larger die needs a reason from a report, a review or a failing test.

The partition's pins are placed by edge as below. All six copies use one
orientation.

=====  ========================================================  =====
Edge   Ports                                                     Pins
=====  ========================================================  =====
west   ``desc_valid``, ``desc_ready``, ``desc_data``             130
east   ``verdict_valid``, ``verdict_ready``, ``verdict_data``    34
south  ``cmd_*``, ``rsp_*``, ``bist_*``, ``scan_*``, ``clk``,    192
       ``rst_n``, ``pipe_en``, ``oor_action``
=====  ========================================================  =====

All macro pins lie on one vertical edge on M4, and macros are placed in R0
or MY only, with the pin edge facing a logic band. The rule macros stand in
two columns flush with the north edge, around a central logic band that
holds the compare stages. Stages run north in the west column and south in
the east column, so the compare chain turns once across the north of the
band and the last stage ends beside the verdict pins. At S = 5 stages 0 to
2 are in the west column with their pins east, and stages 3 and 4 in the
east column with their pins west.

A band of 8.64 um along the south edge holds the command, response, scan
and BIST registers, and the descriptor register takes the corner under the
west column. The two matrix banks stand back to back east of the west
column, on the spine band. The eight counter macros stand east of the banks
in two rows of back-to-back pairs, and the counter loop closes in the
central channel between the pairs. Every pin edge faces a channel of the
same width. This arrangement was placed in run 03. Each macro's M4
obstruction reaches its edge, so no two macros touch: macros back to back
stand 0.432 um apart, the counter rows and the rule macros of one column
0.48 um apart.

10.2 Top
--------

The six partitions stand in one row in R0 between a datapath corridor on
the north side and the spine on the south side. The outline is derived from
the partition's die at a ratio of 3:1, with the margins and bands below.

=================================  =================
Item                               Size (um)
=================================  =================
partition die, S = 5 (run 03)      146.016 x 177.12
side margin                        10.8
channel between partitions         11.988
core margin                        4.32
spine                              64.8
corridor, minimum                  32.4
=================================  =================

The width follows from the row of partitions, the height from the ratio,
snapped down to a row of 0.27 um, and the corridor takes what is left::

   width    = 2 x 10.8 + 6 x 146.016 + 5 x 11.988     = 957.6 um
   height   = 957.6 / 3, snapped to rows               = 319.14 um
   corridor = 319.14 - 2 x 4.32 - 64.8 - 177.12        = 68.58 um

The planned outline is therefore about 957.6 x 319.1 um. A taller partition
is taken out of the corridor, and below the minimum corridor the height
grows instead. The spine holds the monitor at its south edge and a lane of
24.8 um north of it for the command and read-back buses. The placed outline
is recorded in the run record of the top's placement.

Descriptors enter the west edge and run east along the corridor to each
partition's west edge. Verdicts leave each partition's east edge and run
east along the corridor to the top's east edge. The longest such wire,
between a slice and the far partition, is about 800 um. The command,
read-back, scan, BIST and clock pins of each partition face the spine,
where the command and read-back buses run up to 500 um each way. The top's
pins are placed by edge as below.

=====  ========================================================  =====
Edge   Ports                                                     Pins
=====  ========================================================  =====
west   ``pipe<i>_desc_*``                                        780
east   ``pipe<i>_verdict_*``                                     204
south  AHB-Lite, TAP, clocks and resets, scan ports and          509
       ``shift_a_out``
=====  ========================================================  =====

The 40 x 40 um process and voltage monitor sits in the spine, off center,
below the channel between ``u_pipe3`` and ``u_pipe4``. It is centered on one
bump site and that bump is removed. The monitor reaches 20 um from the
site, and the pads of the neighboring sites begin 40 um from it (50 um
pitch less half of the 20 um pad), so no other bump is affected. It has a
placement blockage and a routing blockage on M1 to M7, and the buses pass
north of it. The AHB-Lite and TAP logic sits in the spine near its pins.

11. Power grid and IR drop
==========================

The partition grid has M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top adds M7 straps of 0.544 um (the widest the kit
allows) on a 1.8 um pitch over everything, M8 straps of 2.0 um on a 6.0 um
pitch, and under each bump column five M9 straps of 1.6 um. M8 is at the
kit's widest strap and least space for long M8 shapes (2.0 and 1.0 um).
A partition whose nearest VDD and VSS bump columns lie at least 20 um
apart in distance from its middle gets M8 of its own, three straps of the
rail with the further column to one of the other, because a partition's
current reaches its pins across M8 from up to 55 um away.

Bumps lie on a 50 um pitch. VDD and VSS alternate by whole lines along the
M9 strap direction, not in a checkerboard, so every M9 strap lies under
bumps of its own rail. Each rail has one bump per 5,000 um2
(50 x 100 um). The top's IR run takes its sources from this bump map, at
each bump's pad on the strap below it.

Static IR drop is limited to 3% per rail at 1.25 times each workload's
power. Static drop scales linearly with current, so the limit at the
workload's own power is 3 / 1.25 = 2.4%. It is shared as 0.4% inside the
partition and 2.0% in the top. The top takes the larger share because the
current of all six partitions passes through its mesh, while a partition's
grid spans only 146 x 177 um from its M6 pins. A drop run at floorplan time
checks both shares.

The two workloads are the sustained testbench workload, in which each
descriptor hits a new cell, and shift with all chains toggling. SRAMs are
counted at the estimated powers below.

======================  ==============  ==========  =====
Macro                   Full rate (mW)  Shift (mW)  Count
======================  ==============  ==========  =====
``fakeram7_64x256``     2.5             0.05        S
``fakeregfile_128x64``  1.5             0.05        8
``fakeram7_256x32``     1.0             0.05        2
======================  ==============  ==========  =====

At full rate a partition's SRAMs draw 2.5S + 8 x 1.5 + 2 x 1.0 = 26.5 mW at
S = 5, about 1.1 W/mm2 over its core, and 159 mW in the six partitions. In
shift they draw 0.05 x 15 = 0.75 mW per partition. The kit's SRAM Liberty
carries placeholder internal power. The power flow reads a run-time copy
without it and adds these figures.

12. Timing budgets
==================

All clocks have 25 ps of setup and 8 ps of hold uncertainty, with 5% OCV,
at the SS and FF corners. Hold is met at FF as well as SS. The SRAM views
are typical only and carry a 10% derate. Clock skew within each domain and
within each shift phase is at most 100 ps through the hierarchy.

The top's port budgets are given below.

==================================================  ==============  ===========  ============
Ports                                               Clock           Input delay  Output delay
==================================================  ==============  ===========  ============
descriptor valid and data, verdict ready            ``core_clk``    450 ps
verdict valid and data, descriptor ready            ``core_clk``                 500 ps
AHB-Lite                                            ``fabric_clk``  900 ps       1,000 ps
==================================================  ==============  ===========  ============

Every partition port is registered next to its pin, and so is the other
end of its wire at the top. The wire between a partition port and the top's
register is up to 800 um long, so the top is given 600 ps of the 1,000 ps
cycle for its register and wire into a partition input, and 700 ps from a
partition output to its register. The partition's port budgets follow as
below, and what is left inside the partition covers its own pin-to-register
path, the uncertainty and setup.

==========  ==============  ===============  ==========
Direction   Partition port  Left inside the  Top path
            budget          partition
==========  ==============  ===============  ==========
input       600 ps          400 ps           600 ps
output      700 ps          300 ps           700 ps
==========  ==============  ===============  ==========

The known long paths are the counter loop (section 4), the rule read into
sixteen comparators, the command and read-back buses along the spine and
the wires between the slices and the partition ports. The rule path starts
with 218 ps of macro clock to output, 240 ps with the derate, and goes
through two 16-bit magnitude compares and the first-match merge into a
register. Each bus and wire is registered at both ends.

About 2,040 SRAM inputs per partition at S = 5 (264 per rule macro, 42
per matrix bank and 80 per counter macro, with the counter write masks
tied) need 50 ps of hold at all corners. Hold buffers, delay cells
included, stay under 10% of the cell area. At the 1,964 um2 of run 03 that
is 196 um2, about 1.3 BUFx2 cells (0.073 um2) per input. The SRAM clock
pins are therefore hung on the register tree with an early arrival, and
delay cells may be used. SLVT cells are at most 32% of the cells.

13. Test
========

Scan chains hold at most 200 flops each and are balanced within 10%. The
partition has 32 chains, declared in its RTL as ``scan_in[31:0]`` and
``scan_out[31:0]`` and stitched at scan insertion. The top has 16 chains
of its own. All 6 x 32 + 16 = 208 chains reach top ports, and chain j of
``u_pipe<i>`` is on bit 32i + j. Synchronizer stages are not scanned and no
chain ends on one.

Shift runs at 100 MHz. The top drives three phases of the shift clock, one
for each pair of partitions, so that the package sees spread-out current
steps. The flops of each phase are listed below.

===========  ============  =======================================  ===============
Phase        Delay         Flops                                    Chain bits
===========  ============  =======================================  ===============
``shift_a``  0             ``u_pipe0``, ``u_pipe1``, the rest of    0 to 63
                           the top
``shift_b``  1.5 ns        ``u_pipe2``, ``u_pipe3`` and their       64 to 127
                           slices
``shift_c``  3.0 ns        ``u_pipe4``, ``u_pipe5`` and their       128 to 191
                           slices
===========  ============  =======================================  ===============

The top's chains (bits 192 to 207) are shared among the phases in
proportion to their flops. A chain stays within one phase. The fabric
registers shift on phase A through the fabric clock mux, whose tree does
not reach them at the same time as phase A's own registers, so they take
chains of their own. A chain that has
to cross phases runs from a later phase to an earlier one, or passes
through a lockup latch, and none is planned. The SRAM enables are forced
low while ``scan_en`` is high to keep the macros at their idle power in
shift.

The shift phases come from a divider whose phase the tester cannot see.
Phase A is therefore forwarded on the output port ``shift_a_out``, and
``scan_in``, ``scan_en`` and ``scan_out`` are constrained and driven
against it. The shift and capture constraints take the inputs within
1.5 ns after the falling edge of phase A, after phase C has risen, so that
phases A, B and C all take a changed input at their next rising edges, and
require the outputs 3.0 ns before the next rising edge of phase A. Taken
after the rising edge of phase A instead, an input would reach phases B
and C one cycle ahead of phase A, and the top's flat timing failed by up
to 5.7 ns on such paths (run 15).

14. Verification
================

14.1 Reference model
--------------------

The reference model (class ``gpe_model`` in ``tb/gpe_model_pkg.sv``)
holds the tables, counters and staging register of one pipe. It decides
each verdict from the formats of the interface specification and applies
each command as a whole at its slot. It asserts that the rule type is
exactly 64 bits wide. Both testbenches compare every verdict, response and
snapshot with it, and the top testbench uses six instances and the modulo
sums. An unknown in any simulation is traced to its one source and is
never silenced by disabling checks.

14.2 Testbenches
----------------

The self-checking testbenches ``gpe_pipe_tb`` (partition) and
``brivel_gpe_tb`` (top) are written from this specification and the
interface specification, independently of the RTL. Both have a run
workload, a sustained workload in which every descriptor hits a new cell.
It measures the
descriptors per cycle (at least 1.0 per partition, 6.0 at the top) and the
verdict latency at the partition ports (at most 13), and gives the
activity for the power and IR runs. The other runs are listed below.

======================  ====================  ==========================================================
Testbench               Run                   Case
======================  ====================  ==========================================================
``gpe_pipe_tb``         full_rule             every rule field at full width, in the last rule of the
                                              last stage (bits 255:192)
``gpe_pipe_tb``         reset                 beats 0 to 4, a 20-cycle reset with the bus idle, beats 5
                                              to 7 and a commit that gets ERROR while the old word
                                              still decides, then a reset in mid-traffic and a
                                              descriptor in the first cycle after it
``gpe_pipe_tb``         wrap                  a preset near the wrap through beats 0 and 1, hits on
                                              that cell, and both counts checked modulo their width
``gpe_pipe_tb``         out_of_range          ``src_group`` 40 with ``dst_group`` 3 and counting
                                              enabled on cell (8, 3), with code 63 and the counter
                                              unchanged expected
``brivel_gpe_tb``       core_reset            requests raised 0 to 6 ns after ``rst_n`` falls with
                                              short and long resets, the flag set, resets in
                                              mid-traffic and an access in the first cycle after
``brivel_gpe_tb``       fabric_reset          a fabric reset at each step of a command's handshake,
                                              with the command completed intact or not at all, and an
                                              access in the first cycle after
``brivel_gpe_tb``       readback              one pipe preset near the wrap, six-pipe sums checked
                                              modulo 2^28 and 2^36, and reads with clear under
                                              sustained traffic
``brivel_gpe_tb``       bist                  BIST started through the TAP at full traffic, each
                                              accepted descriptor checked, ready low until the enable
                                              bit is written
``brivel_gpe_tb``       bist_one_pipe         BIST on one pipe, ops 1 to 5 refused with no pipe
                                              changed, and entry held while a command is in flight
``brivel_gpe_tb``       tap_reset             a TAP reset in mid-pass and in mid-traffic, with ready
                                              low until the enable bit is written
``brivel_gpe_tb``       shift                 ``shift_a_out`` following phase A in scan mode and low
                                              otherwise
``brivel_gpe_tb``       fabric_release        a fabric reset released after an ``hclk`` edge, then a
                                              CMD_DATA write, an ID read and a CLEAR_FLAG placed at
                                              the next edge and taken there with OKAY, with ready
                                              and OKAY at every edge that samples ``hresetn`` low
``brivel_gpe_tb``       core_reset_ports      ``rst_n`` falling at eight points of a core cycle with
                                              the verdict side ready and held off, ready and verdict
                                              valid low from the first core edge and no descriptor
                                              taken from the second, then a CLEAR_FLAG whose request
                                              reaches the core one cycle after ``rst_n`` is released
                                              (OKAY) or one cycle before (ERROR)
======================  ====================  ==========================================================

14.3 Mutant survivors
---------------------

The mutants drawn by sign-off leave the survivors below at the sign-off
draw. Each mutated copy was run in lockstep beside the unmutated design
on every testbench run, and no output of its level differed in any cycle,
so no testbench run at that level catches it.

==========  ===============================================  ===================================================
Level       Mutant                                           Why no output changes
==========  ===============================================  ===================================================
top         ``gpe_sram_counter.sv``, read port select        extra reads in cycles whose data nothing uses; read
            stuck at 1 (two draws)                           data reaches a result only after a real read
top         ``gpe_command.sv``, reset value of               the partition gives one extra ``rsp_valid`` after a
            ``immediate_due`` stuck at 1                     core reset, which every partition's answer to the
                                                             next broadcast overwrites (the partition testbench
                                                             catches it)
top         ``gpe_bist.sv``, ``second`` inverted while       every way into the run state passes the drain
            ``bist_mode`` is low                             state, which clears it. A run that raises
                                                             ``scan_en`` during a pass does catch it, but
                                                             cannot stand in the testbench, since
                                                             ``scan_en`` shifts the final netlist's chains
partition   ``gpe_clock_gate.sv``, clock inverted at the     the entry loads the same data half a cycle early,
            gate of verdict queue entry 6                    which shows only with 17 verdicts queued, and the
                                                             credit allows 16
partition   ``gpe_counter.sv``, ``selected`` and             extra counter macro reads, as for the read port
            ``lookup`` stuck at 1                            select above
==========  ===============================================  ===================================================

14.4 Own scripts
----------------

The checks that ``signoff`` does not make are covered by the project's own
scripts, listed below.

======================================  ==========================================================
Script                                  Checks
======================================  ==========================================================
scan shift simulation                   every chain shifted in its phase on the final netlist,
                                        with ``scan_mode`` set through the TAP
BIST simulation                         all 6(10 + S) macros on the final netlist, one
                                        defective macro model reported by index through the TAP,
                                        and one read after a pass waited out with TCK stopped
four-state reset simulation (Icarus)    no control output unknown after reset
flat timing                             timing across the hierarchy, and skew within each domain
                                        and each shift phase
floorplan and scan check                utilization, keep-out, pin sides, macro orientation and
                                        count, channel width, routing layers, chain length and
                                        balance, flops per phase
area and threshold count                hold buffers against 10% of the cell area, SLVT against
                                        32% of the cells
======================================  ==========================================================

CI runs ``signoff run --only lock,design,bench`` at both levels, with
mutants from the first landing whose testbench passes and coverage from
RTL freeze on. It also runs the partition flow through global placement,
``signoff run --early`` at every level and the floorplan and scan check.
``make signoff`` rebuilds every level from a clean checkout and runs the
whole of ``signoff`` and the scripts above.
