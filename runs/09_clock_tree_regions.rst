Run 09: clock tree by region, on run 06's and run 08's placements
=================================================================

In runs 06 and 08 the same tree scripts gave a sign-off port register skew of
0.485 and 0.188 ns and a latest ``clk`` sink of 2.573 and 2.310 ns. This run
finds what set those figures, changes the tree's structure at the cause, and
builds the new tree on both placements. The tree scripts are those of commit
eddc6d0, with the repair margin of commit 27cf2d6 on the routes.

Run 06's placement was rebuilt from the frozen RTL (commit d17dbe2) with its
own scripts. Its figures came out as run 06 recorded them: sign-off's port
register skew 0.485 ns, latest sink 2.573 ns and 637 hold cells. Its
synthesis reports 41,624 cells, where run 06's record gives 42,089, and no
record says how that figure was counted. Run 08's placement is that of the
current RTL and scripts up to detailed placement, which this run left alone.

What set the figures
--------------------

Each branch (four behind their gates, and the ungated registers on the root
net) had one tree from the root, built by the tree builder over the branch's
sinks wherever they stood. A branch's registers lie both south and north of
the middle macro pair, and the tree's upper levels cross between the two
channels. Only Metal5 crosses a macro, so the router takes such a net round
the macros through the column gap or the east strip. The tree builder
estimates a straight wire.

On run 06's placement, read with the slow extraction and no derates:

* The latest sink (``u_slot_buffer.channel_write_address[1][3]``, 2.663 ns
  here, 2.573 ns in the own check on the nominal extraction) is in the buffer
  branch, six tree levels and seven delay stages below ``u_buffer_gate``. Its
  level-3 buffer stands in the south channel at (1,491, 571) um and drives two
  level-4 buffers in the north channel, at (1,128, 1,036) and (1,684, 1,009)
  um, across the middle macro pair. That net's slew is 0.47 ns at the far end,
  against 0.11 to 0.21 ns on its sister nets in one channel, and the sinks
  below it arrive 0.4 ns after the rest of their branch (0.88 ns later than
  estimated, against 0.48 ns for the others).
* Sign-off's port skew of 0.485 ns is that of the shift mode, at
  ``u_slot_buffer.capture[6][59]`` (2.526 ns against the 2.041 ns mean), the
  register in front of a ``scan_out`` pin. It hangs from the same level-3 net.
  In the functional mode the worst is ``out_valid`` at +0.315 ns. It is an
  ungated register at (2,068, 990) um, and its path in the root tree runs from
  the north channel down to a level-4 buffer in the south channel and back up
  to the north one, crossing the macro pair twice (0.50 ns of slew at the
  level-4 buffer, 2.311 ns at its leaf buffer against 1.469 ns estimated).

On run 08's placement the same kind of crossings were fewer and shorter, so
the latest sink was 2.310 ns and the worst port register 0.188 ns from the
mean. The margins came from where placement happened to put the registers of
each branch, not from the tree's scripts.

The fix
-------

The tree is now built in three parts (plan, Clocks, gating and idle power).
Each branch starts at the root, behind its gate or, for the ungated
registers, behind a buffer beside the gates. Each branch buffer drives one
region root in every logic region that holds the branch's registers: west of
the macro columns, and the two channels between the macro rows, which the
script finds from the macros' outlines. The tree builder builds a tree from
each region root over that region's registers alone, so no clock net crosses a
macro row. Delay stages then go in front of each region root until its
registers' mean arrival is within half a stage of one target, the SRAMs'
arrival plus the planned lead of 0.9 ns. Every branch and region ends at the
same mean, whether it has a gate or not and however far it lies from the root.

The new tree has 12 regions on run 08's placement and 11 on run 06's, with 96
and 90 delay buffers. At the tree stage their means lay within 0.07 ns of each
other.

Once the tree was balanced, the worst setup path on run 08's placement moved
to the correlator's CORDIC, at +0.759 ns after sign-off's extraction against
+1.268 ns before. The path is 0.85 ns longer than in run 08, because run 08's
repair on the routes had upsized three of its inverters for a slew it found
there, and this layout gave it no such slew. Setup at global route had read
+0.65 to +1.23 ns on otherwise equal layouts in run 08 for the same reason.
Repair on the routes now keeps 1.0 ns of setup slack in hand
(``route_setup_margin``). It resized 1,628 cells, for 0.2% more area, and
setup at global route rose from +0.663 to +1.364 ns.

Before and after
----------------

Port register skew is sign-off's figure (``port_skew_ns``, the worst of both
modes at every corner), with the functional mode's in brackets. The latest sink
is ``make check-clock-tree`` (slow corner, nominal extraction), and the mean
is sign-off's ``clock_latency_ns``. Sign-off ran ``--only clocks,slack`` (and
electrical after the fix). Every figure after the fix comes from the scripts of
commit 27cf2d6.

=================================  ===============  ===============  ===============  ===============
figure                             run 06's         run 06's         run 08's         run 08's
                                   placement,       placement,       placement,       placement,
                                   old tree         new tree         old tree         new tree
=================================  ===============  ===============  ===============  ===============
port register skew (ns)            0.485 (0.315)    0.162 (0.042)    0.188 (0.085)    0.086 (0.048)
latest ``clk`` sink (ns)           2.573            2.179            2.310            2.097
mean ``clk`` arrival (ns)          2.041            1.950            2.019            1.953
setup slack, slow corner (ns)      +1.300           +1.347           +1.268           +1.366
hold slack, fast corner (ns)       +0.091           +0.099           +0.086           +0.097
hold cells                         637 (0.73%)      563 (0.61%)      475 (0.52%)      600 (0.62%)
idle against full load             10.4%            10.9%            10.3%            10.8%
=================================  ===============  ===============  ===============  ===============

Both placements now meet the bounds set for the tree's margin, a port register
skew of at most 0.35 ns and a latest sink of at most 2.55 ns, with idle power
within 15% of full load and hold cells under 8% of the cell area. The figures
of run 06's placement with the old tree are those of run 06's record, which the
rebuild matched. Those of run 08's placement with the old tree are run 08's,
but for the port skew, which run 08's record gave for the functional mode
alone.

The shift mode's worst port register is still ``capture[6][59]``, 0.16 ns
after the mean on run 06's placement. It sits at the east end of the north
channel, the far end of that region's tree. The shift mode allows 1.2 ns there
(3% of its 40 ns period).

Idle power rose by half a point. The ungated branch now has a region tree of
its own in each region, with up to eleven delay stages in front of each, and
those toggle while the input is idle. We take that to be the cause, but it was
not measured apart.

What was not run: the whole sign-off on run 06's placement with the new tree.
The closing run (run 10) is the whole sign-off of run 08's placement with the
new tree.
