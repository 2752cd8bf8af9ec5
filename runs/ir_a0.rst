Static IR drop of A0 (run signoff-a0-2)
=======================================

The ir check of run signoff-a0-2 passed on both rails, with VSS 0.04 points
under the 3% limit. Its solver read the workload's power (69.0 mW, of which
43.8 mW in the macros with sign-off's added 1.5 or 1 mW each) and fed each net
from its six M9 pin straps::

    [INFO PSM-0040] All shapes on net VSS are connected.
    Worstcase IR drop: 2.07e-02 V
    Percentage drop  : 2.96 %
    Maximum current    : 3.31e-03 A

    drop/VDD  2.724 % (at most 3), 19.1 mV at clkbuf_leaf_452_clk (122.688, 96.93)
    drop/VSS  2.9631 % (at most 3), 20.7 mV at clkload323 (123.93, 69.12)

This record reads the check's own node voltages and branch currents
(``build/signoff/a0/ir/VSS.voltage.csv`` and ``VSS.current.csv``), the grid of
the final database of run eco-a0-2 and ``flow/pdn.tcl``. No grid was solved
again, so every figure below for a changed grid is an estimate.

Where the drop lies
-------------------

The worst VSS node is not a point but the top of a plateau. 5,817 cell supply
pins lie within 90% of the worst, all in x 106 to 126 um and y 35 to 104 um of
the 127.278 x 177.390 um die. That is the channel between the east column of
return-buffer macros (x 101.84 to 110.20 um, y 2.16 to 114.40 um) and the east
pins, under the last M7 band (x 109.52 to 117.86 um) and the free strip east
of it (x 117.86 to 126.20 um). The drop rises from about 5 mV at the west edge
to 15 to 17 mV west of the east column, 18.7 mV at the supply node of bank 4
(106.02, 72.24) and 19 to 21 mV east of it. VDD has the same shape, with its
worst node 28 um north in the same channel.

The east end of the grid is thin. The five VSS M7 straps (0.544 um) sit at x
4.3, 29.3, 54.4, 79.4 and 104.4 um, one per band period about a sixth of the
period in, so the free strip after the last band has none and the last 21 um
of the core carries no M7 power. The M9 VSS straps, which are the solver's
sources, end at 113.88 um, and the M8 straps end with them. The channel is
therefore fed only by the 0.288 um M6 straps, which run up to 20 um west to
the M7 strap at 104.4 um. That strap also takes the four east macros (15.6 mW,
23% of the block's power on 4% of the core), so it carries 32.6 mA of the
block's 98.6 mA of ground current through 33 V6 arrays of 6 cuts.

Path to the worst node
----------------------

The drop along the path from the M9 strap at 112.3 um to clkload323, from the
check's branch currents and the sheet and cut resistances that it set, with
each via array taken as one cut's resistance over its cut count:

================================================ =============== ======= =====
Branch                                           Current         Drop    Share
================================================ =============== ======= =====
V8 and M8 from the M9 strap to the M7 strap      3.31 mA         6.9 mV  33%
V7 and the M7 strap from the M8 to the M6 strap  3.03 mA         3.0 mV  14%
V6 array of 6 cuts at (104.68, 71.79)            2.03 mA         2.8 mV  13%
M6 strap from 104.7 um east to 120.2 um          1.55 to 0.12 mA 6.3 mV  30%
V5, M5 strap and the V2 to V4 stack              0.07 mA         1.2 mV  6%
M1 and M2 rails from 120.2 um to the node        under 0.01 mA   0.6 mV  3%
Sum, against the check's 20.7 mV                                 20.8 mV 100%
================================================ =============== ======= =====

The drop is set by the lateral path from the channel to the nearest M9 strap,
about three quarters of it in M6, M7 and M8. It is not the rails between the
5.4 um M5 straps (0.6 mV). The V6 array on the path, at the M7 strap beside
the last band, carries 2.03 mA, the most of any V6 array in the block, and its
6 cuts add 2.8 mV, 13% of the drop. The clock tree is no hot spot either.
Within 5 um of the node, 8 clock cells (four BUFx12 leaf buffers and four of
the tree's dummy loads, clkload323 among them) draw 45.7 uW of the 203 uW
there, 22%, which is the share of the whole channel (117 clock cells, 0.65 of
3.05 mW). The node stands 0.8 to 1.0 mV above the rows 2.7 um away, of which
the clock cells account for about 0.2 mV.

B0
--

Run signoff-b0-1 reports 2.99% (21.0 mV) at the same node. The B0 ECO added
1,234 cells, but they changed the power in the channel (x above 110.2 um, y
below 113.4 um) by -0.001 mW, and the currents in M5 to M8 on the path above
by less than 0.1%. The 0.22 mV rise lies on the last 5 um of the node's row,
where the solver placed its rail nodes differently after one filler changed at
x 119.7 um. The figure therefore moves by about 0.2 mV from run to run on its
own, while B0 has 0.04 mV left. The 33 slew misses that B0 still has lie
outside the channel (west edge, middle, north, and two in the north-east at y
145 and 171 um, where the drop is 9 to 12 mV), so their repair adds no current
on this path.

Grid changes
------------

B0 keeps the grid. Two changes outside the bands would act on the path above.
The first adds one M7 pair per net in the free strip east of the last band,
with V6 arrays to every M6 strap there and the M8 straps extended to it. The
second widens the M8 straps to 3.2 um and the M7 straps enough for 12-cut V6
arrays, which halves the first three rows of the path table. Estimates for the
worst VSS drop:

=============================== =================== =============================
Grid                            Worst spot          Worst VSS drop
=============================== =================== =============================
As built (run signoff-a0-2)     Channel, clkload323 20.7 mV, 2.96%
East M7 pair                    East macro column   about 17 to 18 mV (2.4 to 2.6%)
Wider M8 and M7 straps          Channel             about 15 mV (2.1%)
Both                            East macro column   about 12 to 13 mV (1.7 to 1.9%)
=============================== =================== =============================

The east M7 pair alone brings the channel down to about 5 mV, but the east
macro column then sets the worst drop, since it is still fed through the strap
at 104.4 um. M8 and M9 carry power only, and M7 holds 3,022 um of the 397,733
um of signal wire (run signoff-a0-2), so neither change costs signal routing.
Either one means rebuilding A0 from the grid stage: about 1 h 50 min to the
routed and filled design, 81 min for the A0 ECO stage, 31 min of sign-off,
about 2 h 10 min for the B0 stage and 41 min of sign-off. That is about 6.5
hours of machine time in series, because each route needs about 22 GB.

Decision: the grid stays. Both steppings meet 3%, the work left in B0 lies
outside the channel, and its first ECO did not change the currents that feed
the worst node. The risk accepted is that B0's 0.04 mV of margin is smaller
than the 0.2 mV by which the solver's rail nodes alone moved the figure. If a
later B0 sign-off shows VSS over 3%, the east M7 pair is added first and A0 is
rebuilt from the grid stage.

Not checked
-----------

No grid change was solved, and the via model of the path table is an
assumption, although the table sums to within 1% of the check's figure. VDD
was not broken down by path. The macro power rests on the typical-only
Liberty, as sign-off notes, so every figure here is an estimate in that sense
too. The drop is static only. With both ports of every macro clocked every
cycle (the plan's first row of macro power, 93.2 mW instead of 43.8 mW),
scaling the macro currents puts the channel at roughly 4%. That case is not a
sign-off case and was not estimated further.

Later grid
----------

The grid was changed later, with a second M7 pair in each band period and M8
straps at half the M9 pitch, and A0 of the current flow reads 1.13% on VSS and
1.09% on VDD (runs eco-a0-9 and signoff-a0-5-layout, ``runs/build_time.rst``).
