..
   ==========================================================================
   interface.rst : ports, registers and ordering rules of Brivel-GPE
   ==========================================================================

=====================================
Brivel-GPE interface specification
=====================================

Brivel-GPE applies group-based policy to the frames of six ingress pipes.
Each pipe partition ``gpe_pipe`` takes one 128-bit frame descriptor per cycle
and returns one 32-bit verdict per cycle, in order. The top level
``brivel_gpe`` holds the six partitions ``u_pipe0`` to ``u_pipe5``, the
AHB-Lite slave for table access, the IEEE 1149.1 TAP and the shift clock
generator. This document gives what is seen at the ports and registers of
both levels. The stage count S is 5 in this release and every figure that
depends on it is also given as a function of S.

1. Conventions
==============

All buses are little-endian bit vectors. A transfer on a valid/ready
interface takes place at a rising clock edge at which both valid and ready
are sampled high. Edge n of a descriptor is the n-th rising edge after the
edge that accepted it, so the accepting edge is edge 0. Every output of
both levels is driven from a register, except ``tdo``, which is driven from
a register on the falling edge of ``tck``.

2. Data formats
===============

2.1 Frame descriptor
--------------------

The descriptor fields are given in the table below. The reserved bits and
the ECE and CWR flags are not used, and the top does not register them.

=============  ==========  ===============================================
Field          Bits        Meaning
=============  ==========  ===============================================
frame_id       23:0        returned in the verdict
length         39:24       frame length in bytes, added to the byte count
src_group      47:40       source group index, valid range 0 to 31
dst_group      55:48       destination group index, valid range 0 to 31
protocol       63:56       IP protocol number
src_port       79:64       L4 source port
dst_port       95:80       L4 destination port
dscp           101:96      DSCP
tcp_flags      109:102     FIN, SYN, RST, PSH, ACK, URG, ECE, CWR (bit 102 is FIN)
reserved       127:110     ignored
=============  ==========  ===============================================

2.2 Verdict
-----------

================  ======  ===================================================
Field             Bits    Meaning
================  ======  ===================================================
frame_id          23:0    copied from the descriptor
action            25:24   0 deny, 1 permit, 2 redirect, 3 copy to CPU
code              31:26   decision code, see below
================  ======  ===================================================

The decision code is one of the following values.

================  ==========================================================
Code              Meaning
================  ==========================================================
0 to 4S - 1       rule 4k + r matched, where k is the stage and r the rule
62                no rule matched, the cell's default action applies
63                a group index is 32 or above (out of range)
================  ==========================================================

2.3 Permission matrix cell
--------------------------

Cell (s, d) of the 32 x 32 matrix is 16 bits wide.

============  ======  =======================================================
Field         Bits    Meaning
============  ======  =======================================================
chain         5:0     rule chain pointer, 0 to 63
default       7:6     action when no rule of the chain matches
count_en      8       count hits of this cell
reserved      15:9    stored, not used
============  ======  =======================================================

The matrix is held in two banks of 256 words of 32 bits. Cell (s, d) lies
in bank ``d[4]`` at word address ``{s[4:0], d[3:1]}``, in bits 15:0 of the
word when ``d[0]`` is 0 and in bits 31:16 when ``d[0]`` is 1. Only the
addressed bank is enabled on a descriptor read.

2.4 Rule
--------

A rule is 64 bits. Rule r of stage k of chain p is held in bits
``64r + 63`` to ``64r`` of word p of the stage k rule macro, and is rule
``4k + r`` of the chain.

===============  ======  ====================================================
Field            Bits    Meaning
===============  ======  ====================================================
valid            0       rule takes part in matching
action           2:1     action when the rule matches
protocol         10:3    protocol to match
protocol_any     11      match any protocol
port_low         27:12   lowest matching port
port_high        43:28   highest matching port (inclusive)
port_select      44      0 matches the source port, 1 the destination port
dscp             50:45   DSCP to match
dscp_any         51      match any DSCP
flag_value       57:52   TCP flag values, FIN at bit 52 to URG at bit 57
flag_mask        63:58   TCP flags that take part, same order
===============  ======  ====================================================

A rule matches a descriptor when all of the following hold: valid is 1,
protocol_any is 1 or protocol equals the descriptor's protocol, the
selected port lies from port_low to port_high, dscp_any is 1 or dscp equals
the descriptor's DSCP, and ``(tcp_flags[5:0] & flag_mask) == (flag_value &
flag_mask)``. A rule with port_low above port_high never matches.

The chain is searched in rule order. Within a stage the lowest rule index
wins, and an earlier stage always wins over a later one. A stage whose
chain has already matched in an earlier stage does not read its macro.

2.5 Hit counter
---------------

Cell c = ``{s[4:0], d[4:0]}`` owns a 64-bit counter word. The frame count
is in bits 27:0 and the byte count in bits 63:28. Both wrap. The word lies
in counter macro ``c[9:7]`` at address ``c[6:0]``. A descriptor whose cell
has count_en set and whose groups are in range adds 1 to the frame count
and its length to the byte count. Every hit is counted exactly, including
hits on one cell in consecutive cycles.

3. Partition ``gpe_pipe``
=========================

3.1 Ports
---------

The partition ports are listed below. All inputs and outputs are
synchronous to ``clk``.

==================  ====  =====  ===========================================
Port                Bits  Dir    Description
==================  ====  =====  ===========================================
clk                 1     in     core clock, or the shift phase in scan
rst_n               1     in     synchronous reset, active low
pipe_en             1     in     pipe enable from the top
oor_action          2     in     action for out-of-range descriptors
desc_valid          1     in     descriptor valid (west edge)
desc_ready          1     out    descriptor ready (west edge)
desc_data           128   in     descriptor (west edge)
verdict_valid       1     out    verdict valid (east edge)
verdict_ready       1     in     verdict ready (east edge)
verdict_data        32    out    verdict (east edge)
cmd_valid           1     in     command strobe, one cycle (south edge)
cmd_op              3     in     command operation
cmd_target          3     in     bank, stage or clear option
cmd_addr            10    in     word address or counter cell
cmd_data            32    in     command data
rsp_valid           1     out    command response strobe, one cycle
rsp_error           1     out    the command failed and had no effect
rsp_data            64    out    counter word of a counter read
bist_mode           1     in     BIST request, already synchronized
bist_done           1     out    BIST pass complete
bist_fail           1     out    BIST found a fault
bist_fail_macro     4     out    index of the first failing macro
scan_en             1     in     scan shift enable
scan_in             32    in     scan chain inputs
scan_out            32    out    scan chain outputs
==================  ====  =====  ===========================================

3.2 Descriptor and verdict flow
-------------------------------

``desc_ready`` is a register output. It is high only while ``pipe_en`` is
high, the partition is out of reset and not in BIST, no command slot is
due, and the verdict queue has room for every descriptor in flight. It
falls at the first edge that samples ``pipe_en`` low. The verdict queue
holds 16 verdicts, so a partition with ``verdict_ready`` held high accepts
one descriptor per cycle without a gap.

The pipeline never stalls. A descriptor accepted at edge 0 moves through
the stages below.

==========  ==================================================================
Edge        Stage
==========  ==================================================================
0           descriptor register, group range check
1           permission matrix read
2           cell register (chain, default action, count enable, out-of-range
            action from ``oor_action``), counter read
3           counter sum register
4           counter write
3 + 2k      rule read of stage k (k = 0 to S - 1)
4 + 2k      compare of stage k, merged with the earlier stages
3 + 2S      verdict register, written into the verdict queue
==========  ==================================================================

Verdicts leave in the order of their descriptors. The verdict of a
descriptor accepted at edge 0 is presented with ``verdict_valid`` set by
edge 3 + 2S when the queue is empty, which is edge 13 at S = 5. With
``verdict_ready`` high, the transfer takes place at the next edge. The
figure ``verdict_latency_cycles`` is the count of edges from the accepting
edge to the edge that sets ``verdict_valid``, and is 3 + 2S.

``verdict_valid`` stays high and ``verdict_data`` stays unchanged until the
transfer takes place.

3.3 Commands
------------

A command is presented for one cycle with ``cmd_valid`` high and is
answered later by a one-cycle ``rsp_valid``. The top sends one command at
a time and waits for the response before the next. The next command may be
sampled at the edge after the one that sets ``rsp_valid``. The operations
are listed below.

====  ================  ======================================================
Op    Name              Effect
====  ================  ======================================================
1     MATRIX_WRITE      write ``cmd_data`` to word ``cmd_addr[7:0]`` of bank
                        ``cmd_target[0]``
2     STAGE_BEAT        load ``cmd_data`` into beat ``cmd_addr[2:0]`` of the
                        256-bit staging register, set that beat's mask bit
3     RULE_COMMIT       write the staging register to word ``cmd_addr[5:0]``
                        of stage ``cmd_target`` when all eight beats are
                        present, then clear the mask
4     COUNTER_READ      read counter cell ``cmd_addr[9:0]`` into
                        ``rsp_data``, and write zero when ``cmd_target[0]``
                        is 1
5     COUNTER_PRESET    write staging bits 63:0 to counter cell
                        ``cmd_addr[9:0]`` when beats 0 and 1 are present,
                        then clear the mask
====  ================  ======================================================

A command fails, has no effect on any table or counter and is answered
with ``rsp_error`` high in these cases: op 0, 6 or 7; RULE_COMMIT to a stage
of S or above; RULE_COMMIT without all eight beats; COUNTER_PRESET without
beats 0 and 1; any command received at an edge from the first that
samples ``bist_mode`` high to the first that samples it low. A
failed RULE_COMMIT or COUNTER_PRESET still clears the mask. The mask is
also cleared by reset.

Commands that touch a macro (ops 1, 3, 4 and 5) take one pipeline slot. A
command received at edge E holds ``desc_ready`` low in the cycle that ends
at edge E + 2, and enters the pipeline at edge E + 2 in place of a
descriptor. It reaches each macro at the edge at which a descriptor would
read it: the matrix at slot edge 1, the counter at slot edge 2 (write at
edge 4) and stage k at slot edge 3 + 2k. Descriptors accepted before the
slot are decided and counted on the old contents, and those accepted after
it on the new. The response follows at slot edge 3 + 2S + 1. STAGE_BEAT and
failed commands take no slot and are answered at edge E + 2.

A counter read returns every hit of descriptors accepted before its slot
and none of those after it. With the clear option the same slot writes
zero, so no hit is lost or counted twice between two reads. A preset
replaces the word in the same way.

A chain that spans several words is not changed atomically. Software
changes a chain by writing a spare chain and then swapping the matrix
pointer with one MATRIX_WRITE.

3.4 Memory BIST
---------------

A rising edge of ``bist_mode`` starts BIST. The partition drops
``desc_ready``, waits until no descriptor or command is in flight and the
verdict queue is empty, then connects the macros to the March C- engine.
Macros are tested one at a time in the order given below, both ports of
each two-port counter macro included. Each macro takes 10N cycles of March
elements for N words, and the next macro starts in the following cycle.
One pass at S = 5 takes 10 x (2 x 256 + 5 x 64 + 8 x 128) = 18,560
cycles, and ``bist_done`` rises 4 cycles later (18,564 cycles after the
rising edge of ``bist_mode`` in the netlist simulation).

==================  ==========================================
Index               Macro
==================  ==========================================
0, 1                matrix banks 0 and 1
2 to S + 1          rule stage 0 to S - 1
S + 2 to S + 9      counter macros 0 to 7
==================  ==========================================

At the end of the pass ``bist_done`` rises. ``bist_fail`` is high when any
read differed from the expected data, and ``bist_fail_macro`` then holds
the index of the first failing macro. The outputs hold, after
``bist_mode`` falls too, until the next pass starts, which clears them. A
fall of ``bist_mode``
before the end aborts the pass. After any exit the tables hold test
patterns, and the top has cleared ``pipe_en``.

3.5 Reset
---------

While ``rst_n`` is low the partition accepts no descriptor
(``desc_ready`` low), presents no verdict, gives no response and clears
the staging mask, the verdict queue and the BIST state. Table and counter
contents are kept. The first descriptor can be accepted at the second edge
after ``rst_n`` rises, when ``pipe_en`` is high.

3.6 Test
--------

``scan_en`` high forces every macro enable low, so the macros draw only
their idle power in shift. The scan chains are inserted after synthesis.
In the RTL ``scan_out`` is tied low.

4. Top level ``brivel_gpe``
===========================

4.1 Ports
---------

The top ports are listed below. The pipe ports repeat for i = 0 to 5.

=========================  ====  =====  ==========================================
Port                       Bits  Dir    Description
=========================  ====  =====  ==========================================
clk                        1     in     core clock, 1.0 GHz
rst_n                      1     in     core reset, active low, asynchronous
hclk                       1     in     fabric clock, 500 MHz
hresetn                    1     in     fabric reset, active low, released on ``hclk``
tck                        1     in     TAP clock, 25 MHz
trst_n                     1     in     TAP reset, active low
tms                        1     in     TAP mode select
tdi                        1     in     TAP data in
tdo                        1     out    TAP data out
pipe<i>_desc_valid         1     in     descriptor valid (west edge)
pipe<i>_desc_ready         1     out    descriptor ready
pipe<i>_desc_data          128   in     descriptor, bits 127:110 and 109:108 unused
pipe<i>_verdict_valid      1     out    verdict valid (east edge)
pipe<i>_verdict_ready      1     in     verdict ready
pipe<i>_verdict_data       32    out    verdict
ahb_hsel                   1     in     AHB-Lite select (south edge)
ahb_haddr                  8     in     byte address
ahb_htrans                 2     in     transfer type
ahb_hwrite                 1     in     write
ahb_hsize                  3     in     transfer size, only 2 (word) is accepted
ahb_hwdata                 32    in     write data
ahb_hready                 1     in     bus ready
ahb_hreadyout              1     out    slave ready
ahb_hresp                  1     out    error response
ahb_hrdata                 32    out    read data
scan_en                    1     in     scan shift enable
scan_in                    208   in     scan chain inputs
scan_out                   208   out    scan chain outputs
shift_a_out                1     out    shift phase A, forwarded to the tester
=========================  ====  =====  ==========================================

Scan chain j of ``u_pipe<i>`` is on bit 32i + j of ``scan_in`` and
``scan_out``. Bits 207 to 192 are the top's own 16 chains.

Each pipe's descriptor and verdict interfaces pass through a register
slice at the top, so the latency at the top ports is 3 + 2S + 2 cycles.
The slices give full throughput.

4.2 Register map
----------------

The AHB-Lite slave runs on ``hclk`` and decodes ``ahb_haddr[7:0]``. Only
word transfers are accepted. A transfer to an unmapped address or of
another size gets an ERROR response and has no effect. Writes to read-only
registers are ignored. Bits not listed read as 0.

=======  ===========  ====  ================================================
Offset   Name         Type  Contents
=======  ===========  ====  ================================================
0x00     ID           RO    32'h4750_0104
0x04     STATUS       RO    [0] core reset flag, [1] command busy,
                            [13:8] pipe enable
0x08     CMD_ARG      RW    [9:0] address, [18:16] target
0x0C     CMD_DATA     RW    command data
0x10     CMD_EXEC     WO    [2:0] op; the write issues the command
0x14     SNAP_LO      RO    counter snapshot bits 31:0
0x18     SNAP_HI      RO    counter snapshot bits 63:32
=======  ===========  ====  ================================================

A read of CMD_EXEC returns 0 with OKAY.

A write to CMD_EXEC copies op, CMD_ARG and CMD_DATA into the command
registers of the crossing and requests the core side. The data phase is
extended (``ahb_hreadyout`` low) until the core side answers, and ends
with OKAY or with an ERROR response. A write to CMD_EXEC is extended also
while the crossing is still busy after a fabric reset.

The ops are those of the partition (1 to 5), which are sent to all six
partitions, and two that stay in the top.

====  ================  ======================================================
Op    Name              Effect
====  ================  ======================================================
6     WRITE_CONFIG      CMD_DATA[5:0] to the pipe enables, CMD_DATA[9:8] to
                        the out-of-range action
7     CLEAR_FLAG        clear the core reset flag
====  ================  ======================================================

An op 1 to 5 is answered with ERROR, and sent to no partition, when any
pipe is in BIST. It is answered with ERROR when any partition answers with
an error. A COUNTER_READ loads SNAP_LO and SNAP_HI with the sum of the six
partitions' words, the frame counts added modulo 2^28 and the byte counts
modulo 2^36. SNAP_LO and SNAP_HI are loaded only by a COUNTER_READ answered
with OKAY, so a failed read leaves the previous snapshot. Op 0 is answered
with ERROR.

4.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose
capture value is 4'b0101. ``trst_n`` resets it asynchronously, as does the
Test-Logic-Reset state.

===========  ======  ======  ===============================================
Instruction  Code    Length  Data register
===========  ======  ======  ===============================================
IDCODE       0001    32      32'h1000_6E53, selected after reset
TEST_CTRL    1000    8       [0] scan_mode, [1] bist_mode, [7:2] pipe mask.
                             Capture-DR loads its current value
BIST_STATUS  1001    36      pipe i in bits 6i + 5 to 6i: fail_macro[3:0],
                             fail, done
BYPASS       1111    1       also for every other code
===========  ======  ======  ===============================================

TEST_CTRL is updated at Update-DR and cleared by a TAP reset. BIST runs on
the pipes whose mask bit is set while bist_mode is 1. A pipe's done bit in
BIST_STATUS is loaded at the TCK edge that loads its fail and fail_macro
bits, so a capture that reads done as 1 also reads the result of the
pass. That edge is the third rising edge of ``tck`` after the partition's
``bist_done`` rises, so a capture within the first three edges of a
stopped ``tck`` reads done as 0 and the next scan reads the result.

4.4 Clocks and modes
--------------------

The core clock runs at 1.0 GHz, the fabric clock at 500 MHz and ``tck`` at
25 MHz, all asynchronous to each other. In scan mode the shift generator
divides ``clk`` by ten and drives three phases. Phase B follows phase A by
1.5 ns and phase C by 3.0 ns. Pipes 0 and 1 shift on phase A, pipes 2 and
3 and their slices on phase B, pipes 4 and 5 and their slices on phase C,
and the rest of the top on phase A. ``shift_a_out`` carries phase A, so
the tester times ``scan_en`` and ``scan_in`` against it and samples
``scan_out`` against it. Each phase is high for five core cycles and low
for five. ``shift_a_out`` is low when ``scan_mode`` is 0.

In shift and capture the tester changes ``scan_en``, ``scan_in`` and the
functional inputs within 1.5 ns after the falling edge of ``shift_a_out``,
which comes 2.0 ns after phase C rises, so every phase takes the change at
its next rising edge. It samples ``scan_out`` and the functional outputs
at the next rising edge of ``shift_a_out``; they are valid 3.0 ns before
it.

4.5 Resets
----------

``rst_n`` is asynchronous. Its fall clears the two stages of the core
reset synchronizer at once, and its release passes through both stages.
``hresetn`` is released synchronously after a rising edge of ``hclk``, as
AHB-Lite gives it, and the fabric registers take it as a synchronous
reset. ``scan_mode`` bypasses the core reset synchronizer. A reset must be
held for at least four cycles of its own clock. Each domain's reset acts
alone. ``trst_n`` must be low at power-up, before ``rst_n`` is released.

A core reset clears the partitions, the slices, the pipe enables and the
out-of-range action, and sets the core reset flag. Descriptor ready and
verdict valid fall at the first core edge after ``rst_n`` falls and are low
at every later edge of the reset. The synchronizer releases the reset two
core edges after ``rst_n`` rises, so every descriptor ready stays low for
at least two core cycles after that. Table and counter contents are kept.
A command that meets a core reset is completed with an ERROR response, and
its effect on the tables is undefined. The fabric side keeps running and
registers stay readable.

A fabric reset clears CMD_ARG, CMD_DATA, SNAP_LO and SNAP_HI. STATUS keeps
the core reset flag and the pipe enables. At every ``hclk`` edge that
samples ``hresetn`` low the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` OKAY and takes no transfer. It takes an address phase at
every edge that samples ``hresetn`` high, so a transfer placed in the
first cycle after the reset is carried out. A fabric reset leaves the
command registers of the crossing unchanged. A command already requested
is finished by the core side, and its result is dropped. After the reset,
CMD_EXEC is held off until the core side has finished. The core side and
the pipes keep running.

A TAP reset clears TEST_CTRL, which ends scan mode and BIST.

5. Ordering rules
=================

Where two requests meet on one address or resource, the outcome is given
below.

===============================================  =============================================
Case                                             Outcome
===============================================  =============================================
descriptor and MATRIX_WRITE or RULE_COMMIT       descriptors accepted before the slot see the
on the same word                                 old word, those after it the new word
two descriptors on one cell, 1 or 2 cycles       both counted, the second on the first's sum
apart                                            (forwarded)
hit and COUNTER_READ on one cell                 hits before the slot are in the reading,
                                                 later ones are not
hit and COUNTER_READ with clear                  hits before the slot are returned and cleared,
                                                 later ones count from zero
hit and COUNTER_PRESET                           hits after the slot count from the preset
six-pipe sum against traffic                     each pipe's word is taken at the same slot
                                                 edge in every pipe
AHB access while the core is in reset            register reads and writes complete; CMD_EXEC
                                                 returns ERROR
core reset between rule beats                    the staging mask is cleared, so the commit
                                                 fails with ERROR and the word is unchanged
fabric reset while a command is requested        the command completes intact or not at all,
                                                 and its result is dropped
counter command while any pipe is in BIST        ERROR from the top, no partition sees it
BIST request while a command is in flight        BIST entry waits for the command's response
BIST request while the pipe's slice holds        entry waits until the partition has taken
descriptors                                      them; until then commands reach the pipe and
                                                 its enable bit stays set
WRITE_CONFIG that changes the out-of-range       each pipe changes at one descriptor;
action against descriptors                       descriptors accepted after the command is
                                                 answered take the new action
===============================================  =============================================
