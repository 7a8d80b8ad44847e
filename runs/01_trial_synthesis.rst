Run 01: trial synthesis at 64 correlator terms
==============================================

The first synthesis of the whole RTL (commit ea4b2ef) at the slow corner, with
the approved cell list and the functional constraints. Every instance was on the
approved list and the netlist was proved equal to the RTL.

=========================  =======  =========  ===========
unit                       cells    registers  area (um2)
=========================  =======  =========  ===========
slot buffer (8 macros)     2,722    881        1,261,259
header correlator          20,323   2,459      298,173
pilot estimator            15,184   1,144      190,383
output derotator           5,817    751        83,702
input derotator            3,122    258        39,795
register port              1,079    318        22,735
frame timing               880      151        14,183
top, synchronizers, gates  280      25         3,112
total                      49,407   5,987      1,913,340
=========================  =======  =========  ===========

The block came out 54% over the planned 32,000 instances, with standard cells at
0.71 mm2 before scan against the 0.59 mm2 planned with scan. The correlator is
the largest unit. Its window of 63 differential products (1,386 flops) and its
adder tree scale with the number of terms. The estimator's CORDIC ran at 30 bits
to take the raw weighted lag sum and alone took 6,100 cells.

Synthesis met the clock by 1 ps on its own layout estimate, but its ideal-wire
report showed -1.18 ns (TNS -171 ns). The worst paths were the correlator's
first stage, where two 10 x 10 products are summed in one cycle, and the
three-iterations-a-cycle stages of the 30-bit CORDIC.

Decisions that followed:

* ``CORRELATOR_TERMS`` set to 40, the nearest the allowed 40 to 80 comes to the
  planned size.
* The estimator normalizes both arctangent inputs to 18 bits, which shrinks its
  CORDIC and lets three iterations fit a cycle (plan, section Arctangent).
* The correlator's products and their sum go in separate stages.
