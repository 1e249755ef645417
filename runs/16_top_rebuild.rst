..
   ==========================================================================
   16_top_rebuild.rst : the top rebuilt on extracted views, fixed bump straps
   ==========================================================================

====================================================================
Run 16: brivel_gpe rebuilt with the partition views of d3e2cfe
====================================================================

The top of ``f6874e0`` built with ``make top-final THREADS=10`` from
synthesis, on the partition's final database of run 13 with views written
again by ``flow/lib/abstract.tcl`` of ``d3e2cfe``. Figures are the flow's
own, on views that rest on the typical-only SRAM views, so they are
estimates.

What changed since run 15
=========================

* Partition views: the routed partition is extracted before the corner and
  the layer RC are set, as for flat timing. The SS view's clock tree path
  reads 131 to 247 ps (92 to 138 ps before); flat timing and sign-off read
  the registers' mean arrival at 207 to 225 ps.
* Tree balance: the partitions' share is the registers' mean arrival from
  ``flow/lib/block_latency.tcl`` (207.3 ps at SS), not the view's arc.
* Shift: pads in front of the fabric mux's phase input balance the fabric
  registers with phase A under the shift constraints (``cts_shift.tcl``).
* Grid: M9 straps on their bump columns, five 1.6 um straps a column; all
  1,017 bump points lie on them.
* Global route repair keeps every buffer (``-skip_buffer_removal``): the
  first attempt of this run stopped there with GRT-0229 after a removal.
* The tester's phase A copy net is held from repair (``f6874e0``): the
  second attempt's global placement stopped with RSZ-3006 trying to buffer
  it in front of its held driver.

=========================  ============  ============  ==============
Figure                     placement     tree stage    global route
=========================  ============  ============  ==============
setup WNS, SS              -49.4 ps      -238.2 ps     -356.0 ps
setup TNS, SS              -6,115 ps     -62,746 ps    -55,662 ps
hold, FF                   n/a           +14.8 ps      +15.0 ps
hold buffers               n/a           3,170, 6.8%   3,711, 7.8%
SLVT share                 n/a           10.8%         18.7%
overflowed gcells          n/a           n/a           0
=========================  ============  ============  ==============

The placed WNS meets the -50 ps goal by 0.6 ps. The flow times the scan
enable free in func, so its setup figures include scan paths that
sign-off does not time in func: the worst path at global route ends at
``u_ahb_slave.snapshot_q[40]`` SI.

Clock trees: eight taps and six partition pins within 22.0 ps of each other
at SS (945.1 to 967.1 ps), 203 pads; in shift the fabric registers 8.7 ps
short of phase A's mean (1,075.4 ps) after 29 pads, from 757 ps short
before them.
