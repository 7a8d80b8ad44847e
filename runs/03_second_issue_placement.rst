Run 03: second issue of the RTL, synthesis and placement
========================================================

The RTL after the specification's second issue (merged at 0eb1fea: 40
correlator terms, the 18-bit normalizer ahead of the estimator's CORDIC,
smoothing on the carrier phase, phase events with their step) through synthesis
and the layout flow to detailed placement.

=========================  ========  ========  =========  ===========
unit                       run 01    run 03    registers  area (um2)
=========================  ========  ========  =========  ===========
slot buffer (8 macros)     2,722     2,829     881        1,260,704
header correlator          20,323    15,142    1,615      212,215
pilot estimator            15,184    12,769    1,221      169,762
output derotator           5,817     6,049     903        91,513
input derotator            3,122     3,201     328        43,138
register port              1,079     982       294        20,810
frame timing               880       841       151        13,806
top, synchronizers, gates  280       276       25         3,163
total                      49,407    42,089    5,418      1,815,109
=========================  ========  ========  =========  ===========

The block is still 32% over the planned 32,000 instances, at the smallest
correlator the specification allows. The remaining size is mostly the
correlator's window and tree, and the estimator's two multiplier paths and
CORDIC. The output derotator grew by 230 cells because its phase queue now holds
each event's step.

The core recomputed for 53% from this netlist is 2,391.36 x 1,496.88 um
(3.58 mm2). Functional setup after placement at the slow corner was +1.124 ns
(TNS 0), against +0.852 ns in run 02. Hold with ideal clocks was -0.635 ns, at the
SRAM data and address pins as before.
