..
   ==========================================================================
   design_review.rst : review findings of the Brivel-GPE plan
   ==========================================================================

=============
Design review
=============

1. Method
=========

The plan of Brivel-GPE, now its specification, was reviewed before any
design work in three independent passes, kept apart from its writing and
made against the requirements only. Each pass worked concrete cases
through the plan step by step and recomputed its budgets. The cases
covered area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown by a failing case were kept, and each was fixed
in the plan before design work began. The revised plan was reviewed again
in the same way. Section numbers below refer to the Brivel-GPE
specification.

A finding is closed when every run that covers it passes. The testbench
runs are those of ``brivel_gpe_tb`` and ``gpe_pipe_tb``, which pass under
``signoff run --only bench``. A status of open means that a covering run is
not built yet or does not pass.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - The rule fields as first listed, with an 8-bit TCP flag value and
       mask, need at least 67 bits, and four rules no longer fit a 256-bit
       macro word.
     - high
     - A fixed 64-bit layout that matches the six flags FIN to URG by value
       and mask. ECE and CWR are not matched (interface specification,
       section 2.4).
     - Assertion on the rule width in the reference model, and
       ``gpe_pipe_tb`` run full_rule.
     - closed
   * - R2
     - With the shift generator on the muxed ``core_clk``, setting
       ``scan_mode`` clocks the divider by ``shift_a`` and no phase ever
       toggles. The shift and capture constraints lacked ``core_clk``, the
       master of the phases, capture lacked ``tck``, and bist lacked
       ``fabric_clk`` although the AHB-Lite slave runs on it.
     - high
     - The generator runs on ``clk`` ahead of every clock mux and is not
       scanned. ``core_clk``, ``fabric_clk`` and ``tck`` are defined in all
       modes (section 7).
     - ``signoff run --early`` on the top in all four modes (passes), and
       the netlist shift simulation with ``scan_mode`` set through the TAP.
       The partition's final netlist shifts through all 32 chains
       (``scripts/sim_netlist.py``, run 13). The top's placed netlist with
       the final partition netlist shifts all 208 chains on their phases
       with ``scan_mode`` set through TEST_CTRL
       (``scripts/sim_top_netlist.py``, ``943a890``). It has not run on a
       final top netlist, since the top's detailed route did not finish
       (run 11).
     - open
   * - R3
     - The wrappers switched to BIST on the synchronized ``bist_mode``
       while descriptors accepted in the nine cycles before still read the
       macros. About ten verdicts came from March data and counter writes
       were lost. A TAP reset in mid-pass reopened the pipe on half-tested
       tables. Commands in BIST got OKAY and were dropped, and
       ``bist_mode`` and a separate start signal could resolve a cycle
       apart.
     - high
     - BIST starts on the synchronized ``bist_mode`` edge, drops ready and
       drains the pipeline and verdict queue before it switches. Commands
       in BIST get ERROR. The pipe enable stays clear after any exit until
       the tables are reloaded. The pipe mask is qualified by
       ``bist_mode``, and BIST_STATUS gives the first failing macro
       (section 9).
     - ``brivel_gpe_tb`` runs bist and tap_reset, which pass, and the
       netlist BIST simulation with one defective macro model. Through the
       TAP on the top's placed netlist with the final partition netlist,
       BIST of all six pipes passes clean and reports a defect in pipe 3,
       macro 9, at its index (``scripts/sim_top_netlist.py``,
       ``943a890``). It has not run on a final top netlist.
     - open
   * - R4
     - Beats 0 to 4 are written, a 20-cycle core reset clears the staging
       register with the bus idle, and beats 5 to 7 and the commit then
       write 160 zero bits with OKAY, which can remove a deny rule. A
       request raised in the 4 to 6 ns that the reset status takes to cross
       could hang or run after ERROR was returned, and a read with clear
       could zero counts that were never returned.
     - high
     - A beat mask cleared by reset and by commit, and a commit without
       all beats fails with ERROR and writes nothing. The fabric side never
       withdraws a request, and the core side completes every request it
       has seen and aborts one that meets its reset. A sticky core reset
       flag readable over AHB-Lite, and a minimum reset width (sections 5,
       7 and 8).
     - ``gpe_pipe_tb`` run reset and ``brivel_gpe_tb`` run core_reset.
     - closed
   * - R5
     - The SRAMs draw 24 mW per partition, and with the logic a partition
       draws 1.3 to 1.5 W/mm2. With one bump of each rail per 5,000 um2,
       the estimate for the top alone is 2.1% to 2.4%, above the 1.9%
       share first planned for it.
     - high
     - The split is 0.4% in the partition and 2.0% in the top. M9 straps
       as wide as a pad, a dense M8 and M7 mesh, the monitor centered on
       one bump site, and a drop run at floorplan time at both levels
       (section 11).
     - The sign-off drop run on the routed partition: 0.296% (2.07 mV)
       against 0.4% with M5 straps of 0.408 um on a 4.32 um pitch and the
       SRAM clock buffers under them (run 13), after 0.435% on a 5.4 um
       pitch (run 09). In shift, ``scripts/ir_shift.tcl`` gives 0.119% on
       VDD and 0.161% on VSS (run 13). The top's runs wait for its routed
       database. Figures rest on the SRAM power of the specification and
       are estimates.
     - open
   * - R6
     - A 70-bit sum read as three AHB-Lite words, each a new handshake,
       mixed two readings (2^32 bytes too many after a carry), and a clear
       on the first word lost the rest. Six 28-bit counts summed in 31 bits
       drop by 2^28 - 1 when one pipe wraps, which spoils differences. The
       wrap could not be reached within the testbench's time.
     - medium
     - One AHB-Lite request issues one read-back, held in a fabric-side
       snapshot. The sums are taken modulo 2^28 and 2^36, and a counter
       preset reaches the wrap (section 4).
     - ``gpe_pipe_tb`` run wrap and ``brivel_gpe_tb`` run readback.
     - closed
   * - R7
     - S = 5 gives 15 macros per partition and 90 in all, a latency of
       exactly 13, 1,556 um2 more macro area per partition and a longer
       BIST pass. A floorplan drawn for S = 4 no longer holds.
     - medium
     - None to the rule, because the stage count is the sizing parameter
       of the requirements. S is chosen at the first synthesis from all
       three values, before any floorplan work, and every figure that
       follows from S is written as a function of it (section 1.1).
     - Run 01, the syntheses at S = 3, 4 and 5, and the floorplan check
       of the macro count, which passes with 10 + S = 15 in run 03.
     - closed
   * - R8
     - About 1,780 SRAM inputs per partition need 50 ps of hold at all
       corners. At five buffers an input that is about 650 um2, against the
       270 um2 that 10% of the cell area allows, and it pushes utilization
       past 53%.
     - medium
     - The SRAM clock pins are hung on the register tree with an early
       arrival, delay cells are allowed, and the hold buffers are part of
       the partition's sizing (sections 10 and 12).
     - Hold repair at FF on the clock-tree and global-route databases of
       the partition, with a 15 ps margin: 2,771 buffers, 9.3% of the cell
       area on the final database, and hold met at +2.5 ps at FF in every
       mode at sign-off (run 13). Figures rest on the typical-only SRAM
       views and are estimates.
     - closed
   * - R9
     - With all of the top's flops on ``shift_a``, phase A carries about
       7,300 flops against about 4,600 on each of B and C, and its current
       step is 1.3 to 1.6 times the others.
     - low
     - The slices of pipes 2 and 3 shift on ``shift_b`` and those of pipes
       4 and 5 on ``shift_c`` (section 13).
     - Flops per phase from the top's scan netlist (run 08): the top's own
       1,434, 572 and 572 scan flops with 2 x 2,299 in the partitions give
       6,032 flops on ``shift_a`` and 5,170 on each of ``shift_b`` and
       ``shift_c``, a ratio of 1.17.
     - closed
   * - R10
     - ``src_group`` = 40 with ``dst_group`` = 3 takes the default verdict,
       but the matrix is read at cell (8, 3) through the low address bits
       and that cell's counter counts the frame.
     - low
     - The range check clears count enable and sets the out-of-range code
       (section 2).
     - ``gpe_pipe_tb`` run out_of_range.
     - closed
   * - R11
     - A 32-bit verdict cannot return a 32-bit frame ID with its other
       fields, and the reserved bits and the ECE and CWR flags fed nothing.
       The structure check would fail on unread inputs at both levels.
     - low
     - A 24-bit frame ID is returned whole. The 18 reserved bits and the
       ECE and CWR flags are not registered by the top and are listed as
       allowed unread inputs with that reason (interface specification,
       section 2.1).
     - ``signoff run --only structure`` with the reserved bits listed as
       allowed unread inputs. It passes on the placed partition, and the
       top's run is still open.
     - open

3. Second review
================

The second review of the revised plan found the cases below. Each failing
case is given as the plan stood before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - S1
     - A fabric reset cleared the command registers and the request of the
       crossing while the core side could be sampling them. The core could
       capture a command with some fields already reset, such as a read
       with clear of cell 0 instead of the cell requested. After the reset
       a new CMD_EXEC could load the registers while the core still worked
       on the old command.
     - high
     - The command registers have no reset and load only while the
       crossing is idle. The request is cleared by the fabric reset. The
       core side captures the command in the first cycle it sees the
       synchronized request while idle and raises a busy level that is
       synchronized back. After a fabric reset the crossing counts as busy
       while the request, the synchronized acknowledge or the synchronized
       busy level is high, and for 4 fabric cycles after the reset ends. A
       captured command completes intact and its result is dropped
       (section 8).
     - ``brivel_gpe_tb`` run fabric_reset.
     - closed
   * - S2
     - The shift phases come from a divide-by-ten of ``clk`` whose phase
       the tester cannot see. The tester cannot place ``scan_in`` and
       ``scan_en`` clear of the phase A edge or know when to sample
       ``scan_out``.
     - high
     - Phase A is forwarded on the output port ``shift_a_out``, and
       ``scan_in``, ``scan_en`` and ``scan_out`` are constrained and driven
       against it: the shift and capture SDCs take the inputs within 1.5 ns
       after the falling edge of phase A and require the outputs 3.0 ns
       before its next rising edge (section 13).
     - ``brivel_gpe_tb`` run shift for the port; the top's netlist shift
       (``make sim-netlist-top``) drives ``scan_in`` on the falling edge of
       ``shift_a_out``; flat timing of run 15's final hierarchy with these
       constraints meets setup in shift and capture at SS and FF (worst
       +189.8 ps, SS).
     - closed
   * - S3
     - With VDD and VSS bumps in a checkerboard, the bumps along each M9
       strap alternate rails, and a strap as wide as a pad lies under bumps
       of the other rail that cannot feed it. IR sources placed under every
       pad on the M9 straps modelled a grid that cannot be built.
     - high
     - Bumps alternate VDD and VSS by whole lines along the M9 strap
       direction, and every M9 strap lies under bumps of its own rail. The
       IR sources are taken from that bump map. The monitor is centered on
       one bump site and that bump is removed (sections 10 and 11).
     - The top's IR run from the line-alternating bump map (not built
       yet).
     - open
   * - S4
     - With BIST on one pipe, a COUNTER_READ with clear is broadcast to all
       six. Five pipes clear the cell and answer OKAY, the pipe in BIST
       answers ERROR, and software gets ERROR for counts that are lost. A
       BIST entry between broadcast and receipt does the same, and a table
       write lands in five pipes only.
     - high
     - The top refuses ops 1 to 5 with ERROR, before broadcast, while any
       pipe is in BIST. BIST entry of a pipe waits for the response of a
       command already broadcast, so an ERROR never leaves live counters
       changed (section 9).
     - ``brivel_gpe_tb`` run bist_one_pipe.
     - closed
   * - S5
     - A command carries 32 data bits and a counter word has 64. One
       command cannot bring the byte count near 2^36 for the wrap test, and
       a preset by two commands takes two slots, so a hit between them is
       counted on a half-written word.
     - medium
     - The preset value is loaded into the staging register as beats 0 and
       1, and one COUNTER_PRESET writes all 64 bits in one pipeline slot.
       Without both beats it fails with ERROR (section 5).
     - ``gpe_pipe_tb`` run wrap and ``brivel_gpe_tb`` run readback.
     - closed
