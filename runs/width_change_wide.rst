A0 and B0 with the width-change mend above the depth (runs route-a0-4, eco-a0-11, eco-b0-23)
==============================================================================================

The fault
---------

At depth 4, a change of element width between operations held the new block
until the whole old block had left whenever either block had more than four
fields. With one width, row r of the new block waits only for old fields r
and r + 4, so the change cost about three write cycles at nf = 8. The rate
across such changes fell below the one half that the interface specification
gives for nf above the depth. The plan described the wait, and the README
listed 452 segments per 1,000 cycles for it.

The wait protected real data. In the column layout the fields from the depth
on lay at cell (k / depth) × depth + r in units of the element width, so a
narrower column block after a wider row block wrote into old fields above
row + 4, and a wider one into old fields that the rotation of the shorter
case did not clear.

The mend (commit 3d3c571)
-------------------------

- The column layout puts fields from the depth on at bit depth × 64 of their
  cell row (bit 256 at depth 4), whatever the width. A row block narrower
  than 64 bits with at most eight fields never reaches there, and a 64-bit
  one holds only fields 4 to 7 there.
- The rotation of a wider column block is now found at elaboration, for each
  width ratio, as the smallest rotation that leaves every element clear of
  old fields that leave after it. It depends on whether the old block has
  more fields than the depth (table in the plan, Throughput).
- A row of the new block is free once old fields up to its row, or up to
  row + depth for an old block above the depth, have left, for every pair of
  widths. The transposer's overwrite assertion checks every write against
  the new layout.
- The upper fields' read no longer depends on the element width, which
  removes a mux level. Synthesis gave 46,877 cells against 47,502 for the
  RTL of commit ea9d855.

Bench
-----

The width-change run gained cases above the depth at depth 4, counted over
the 4,000 cycles after the 2,000th request (commit b7f850a). Built with
Verilator, seeds 1, 2, 3 and 12 alike::

    case (requests in 4,000 cycles)          RTL b5a8d93   RTL 3d3c571
    nf 8, EEW 64 only, vl 8                         2000          2000
    nf 5, EEW 8 only, vl 12 and 8                   2000          2000
    nf 8, EEW 16 and 64, vl 8                       1680          2000
    nf 8, EEW 16 and 64, vl 16                      1827          2000
    nf 8, EEW 16 and 64, vl 32                      1910          2000
    nf 6, EEW 8 and 16, vl 16                       1938          2000
    nf 6, EEW 8 and 32, vl 12                       1920          2000
    nf 7, EEW 64 and 8, vl 12                       1846          2000
    nf 5, EEW 8 and 64, vl 12 and 8                 2000          2000
    nf 4 (vl 12) and nf 8 (vl 8), EEW 64            2856          2856
    the same, EEW 8 then 64                         2351          2856
    the same, EEW 64 then 8                         2351          2856

The nf 5 case cannot fail, since a block at nf = 5 waits for the whole old
block at one width too. The nf 1 to 4 cases stay at 1,000 requests per 1,000
cycles. ``make function`` at commit 3083872 (16 min 43 s, beside the flow)
passed lock, design, bench (15 of 15), coverage (100% of lines and branches)
and mutants (2 of 2, with the one survivor of earlier runs, the inverted
write clock of an index-queue SRAM). ``make fourstate`` passed 23 items.
At depth 8 (a copy of the RTL with the parameter changed) the width_change,
random, cases, workload, short, flush and stall runs passed.

Flow to the routed design (run route-a0-4)
------------------------------------------

``make eco`` from the RTL of commit 3d3c571 with the flow inputs of commit
b5a8d93 (the same as commit 3083872's), 8 threads and 14 for the router,
on the kept machine. The base variant's stages all ran again, because the
synthesis stamp had changed::

    step                                           time    peak GB
    base/1_2_yosys                              0:08:25        1.9
    base/3_3_place_gp                           0:08:23        1.2
    base/4_1_cts                                0:02:32        1.3
    base/5_1_grt                                0:10:30        2.0
    base/5_2_route                              0:44:23       22.6
    a0/5_eco                                    0:40:25       25.0
    a0/6_report                                 0:05:15        2.1
    make eco, whole                             2:11:20

The floorplan step counted 46,877 cells (7,946 flops). Setup at placement
was +137.0 ps at SS. The clock tree step added 2,526 hold buffers. Global
routing ended without overflow (25.5% of the resources used), at +62.66 ps
setup and +10.03 ps hold. The flow's repair added 112 hold buffers, then the
hook buffered the ``scan_en`` and ``rf_wr_beat[3]`` ports and added 2 more.
The detailed route converged in seven passes (19,612, 3,094, 2,370, 60, 1,
1 and 0 violations).

A0's ECO stage (run eco-a0-11)
------------------------------

The same ``make eco``, 14 threads::

    eco: before  fast           314.2 (0)            2.3 (0)        0.0           0           0   54457
    eco: before  slow            69.7 (0)           20.5 (0)        0.0           6           0   54457
    eco: design  fast           315.0 (0)            2.3 (0)        0.0           0           0   54466
    eco: 14 cells new or moved, 25 nets changed, 985 signal and clock nets within 1.0 um of the cells and root nets unrouted too
    eco: after, fast: setup 315.1 ps (0 failing), hold 5.3 ps (0 failing, TNS 0.0 ps), transition 0, capacitance 0, cells 54471
    eco: after, slow: setup 68.5 ps (0 failing), hold 20.0 ps (0 failing, TNS 0.0 ps), transition 0, capacitance 0, cells 54471

The slow-corner repair added 9 cells for 6 transition misses, the
fast-corner one 5 for hold. The window route converged in eight passes
(7,877 to 0 violations) in a session of 33 minutes. Against run eco-a0-10
on the earlier RTL, setup at SS is 19.7 ps better and hold at FF 0.2 ps
better, by the stage's own figures.

``make handoff`` then rewrote A0's committed views (commit 222c8c6), and the
layout picture ``runs/bianca_vlsu_a0_route.png`` was drawn from this
database.

Sign-off of this A0 (run signoff-a0-9)
--------------------------------------

``make signoff-a0 SIGNOFF_ARGS=--record``, started at commit 222c8c6 with the
B0 stage beside it. The project's own scripts all passed (``fourstate``,
``check-floorplan-legal``, ``scan-shift``, ``check-layout``,
``check-layout-bad``, ``scan-shift-cut``, ``views``), and the sign-off run
(2 h 11 min at two jobs, from commit 0e48b56) gave::

    PASS  slack        36 of 36 items passed, 3565 s
    PASS  routing      6 of 6 items passed, 4082 s
    PASS  bench        15 of 15 items passed, 4755 s
    PASS  coverage     3 of 3 items passed, 5116 s
    PASS  drc          3 of 3 items passed, 6527 s
    PASS  mutants      2 of 2 items passed, 6754 s
    SIGNOFF PASS bianca_vlsu_a0: 29 passed; not applicable: frozen, antenna, levels, faults, record

================ ========== ========== ==========
Worst slack (ps) SS         TT         FF
================ ========== ========== ==========
setup, func      +68.5      +240.2     +315.0
hold, func       +20.0      +10.4      +5.3
hold, shift      +19.9      +10.4      +5.3
================ ========== ========== ==========

The worst setup path at SS runs from the transposer's field counter to the
write packer's data register. The worst transition is 148.8 ps at SS on the
``rf_wr_reg[2]`` port, and IR drop is 1.13% on VSS and 1.09% on VDD at
69.4 mW. Against run signoff-a0-8 (earlier RTL), setup at SS is 19.7 ps
better and hold at FF 0.4 ps worse. The cell area is 7,720.6 um², against
7,770.6, and the wire 414,088 um, against 424,625.

Coverage fell to 99.7% of lines (690 of 692) and branches (305 of 306): no
bench run now reaches the retire unit's second report slot, which earlier
runs reached by their timing. The same two lines were missed in ``make
function`` at commit 3083872, with the RTL and bench of this run. The
mutants check kept its one survivor, the inverted write clock of an
index-queue SRAM. Excerpts are in ``runs/signoff_a0_9_excerpts.txt``.

Commit 66f2b8f adds a directed sequence to the stall run that holds
``retire_ready`` low while two short operations complete. ``signoff run
signoff/bianca_vlsu_a0.toml --only lock,design,bench,coverage -j 4`` at that
commit passed with 100% of lines (692) and branches (306), and the bench's
fifteen items.

The B0 stage on this A0 (run eco-b0-23)
---------------------------------------

``make b0`` at commit 3083872, 14 threads, from 13:46 UTC beside run
signoff-a0-9. Excerpts are in ``runs/eco_b0_23_excerpts.txt``.

- Before: A0 at B0's figures has 2,973 pins over the 100 ps transition limit
  at SS (3,617 on A0 of the earlier RTL) and +0.3 ps of hold at FF with the
  10 ps uncertainty.
- The slow-corner repair added 1,838 cells and resized 198, the fast-corner
  repair 104 more (54,471 to 56,413 cells), against 2,272 in run eco-b0-22.
- The first route of every signal net around the held clock wires closed to
  0 violations, with all 871 clock nets keeping their wires. Its session took
  53 minutes beside the sign-off run. On its extraction at SS: setup
  +53.6 ps, hold +21.9 ps, 6 transition misses, so the stage went on from it.
- Check 1: 753 checker markers, 3 between a clock wire and a signal wire. The
  clean-up route of the 8 marked nets closed to 0 violations in 22 minutes,
  and check 2 read 746 markers, none against a clock wire.
- The timing after the checks had the same 6 transition misses at SS (up
  to 102.3 ps), and the first final repair stopped the stage at net
  ``_41271_``, whose driver is an OR3x4, the largest OR3. The stage script
  then learned to buffer such a net (commits 886130f to f4f4556). The
  resizer's own net repair and its buffer insertion both stop on extracted
  parasitics read over estimates (EST-0104), so the buffer is now inserted
  at the loads' centre on placement estimates. Each try resumed the stage
  with ``ECO_RESUME=repair_final``.
- At commit f4f4556 the final repair sized ``output2387`` from BUFx2 to
  BUFx3 for the ``rf_wr_data[231]`` port and put a BUFx4 at the loads of
  ``_41271_``. The route of its 11 nets, the clock nets held, ended at one
  violation after ten passes. The second try, on the 64 nets around that
  marker, closed to 0 in a session of 21 minutes. Check 3 read 750 markers,
  none against a clock wire.
- After: setup +53.6 ps and hold +22.0 ps at SS, hold +2.7 ps at FF, no
  transition or capacitance miss, 56,414 cells (1,943 added, 199 resized,
  none moved). The resumed part took 53 minutes, and the first part 1 h 44
  min, so the stage's sessions took about 2 h 40 min in all.

So no single ``make b0`` call built this database either. Part 1 ran the
stage script of commit 3083872 up to its first final repair, and part 2
the script of commit f4f4556 from there on. The two differ only in the
final repair.

``make eco-budget`` on this B0 against A0 of run eco-a0-11 passed all six
items in 89 seconds::

    eco_budget: PASS 1 buffers and delay cells added: 209.6 um2 in 1943 cells, 2.71% of A0's 7720.6 um2 (limit 3%)
    eco_budget: PASS 2 instances moved: 57 moved, 0.10% of A0's 58888 placed instances (limit 1%); 0 removed
    eco_budget: PASS 3 hold buffer area in B0: 278.4 um2 in 2749 cells, 3.51% of B0's 7931.5 um2 (limit under 10%)
    eco_budget: PASS 4 SLVT share in B0: 258 of 56398, 0.46% (limit 25%)
    eco_budget: PASS 5 clock nets unchanged: 871 clock nets compared: 0 with other wires, 0 with other pins, 0 missing in B0, 0 new in B0; 1506 tree cells compared, 0 changed
    eco_budget: PASS 6 clock insertion delay at the port registers: core_clk mean -0.20 ps, spread -1.62 ps; csr_clk mean -0.49 ps, spread +0.00 ps (tolerance 5.0 ps)

Item 1, which run eco-b0-22 missed at 3.03%, passes because this A0 has
fewer pins over B0's transition limit at SS. The picture
``runs/bianca_vlsu_b0_route.png`` was drawn from this database.

B0 sign-off (signoff-b0-8)
--------------------------

``make signoff-b0 SIGNOFF_ARGS=--record`` at commit f959348, on the B0
database of run eco-b0-23, with nothing else running on the machine, took
1 h 42 min. It found every stage up to date by content and rebuilt none.
The project's own B0 scripts all passed:

- ``eco-budget``: the same six passing items as above.
- ``eco-budget-bad`` on A0 of run eco-a0-11: the moved leaf buffer fails
  item 5, and the resized root buffer fails items 5 and 6 (core_clk mean
  +23.14 ps against the 5 ps tolerance).
- ``scan-shift`` on variant ``b0``: 22 of 22 items, 16 chains of 496 or 497
  flops.
- ``check-layout`` on variant ``b0``: 10 of 10 items, SLVT 258 of 56,398
  standard cells (0.5%), utilization 42.8% without the macros.
- ``views`` on variant ``b0``: ``views_check: passed``.

The sign-off run at two jobs gave SIGNOFF PASS with 29 checks passed and
none failed or pending (not applicable: antenna, rebuilt, levels, faults,
record). Its figures (``runs/signoff_b0_8_excerpts.txt``):

- Setup +53.6 / +233.5 / +314.3 ps (SS / TT / FF).
- Hold +22.0 / +10.6 / +2.7 ps in the ``func`` mode and +14.6 / +10.6 /
  +2.7 ps in the ``shift`` mode, with B0's 10 ps uncertainty. The FF path
  runs from ``u_tag_tracker.drain_nf_m1[2]`` to a read enable of a
  return-buffer macro.
- Worst transition 98.6 ps at SS (``l1_req_addr[50]``) against 100 ps,
  0 pins over at every corner.
- core_clk port registers within 11.4 ps of the mean at SS, clock-pin slew
  17.2 ps at TT.
- IR drop 1.14% on VSS (7.95 mV) and 1.09% on VDD, at 69.6 mW.
- ``frozen`` 6 of 6, ``routing`` 6 of 6 (0 violations, 0 shorts, 0 opens),
  ``drc`` 3 of 3.

With the stepping's stage figures of run eco-b0-23, this signs off B0 of
the current RTL. At its highest 30-second reading the run had all but
33 MiB of the machine's memory in use, and up to 7,307 MiB of swap.

B0 in one ``make b0`` (eco-b0-24)
---------------------------------

To see that the committed stage script alone rebuilds the signed-off B0,
``make b0`` ran once at commit 687e29e in a separate checkout. Its build
folder was a copy of the kept one without anything of variant ``b0``, so
synthesis to A0 were found up to date by content and only the B0 stage and
its finish ran, with the same thread counts. It took 2 h 33 min (the stage
148 min). The stage's steps and figures were those of run eco-b0-23, the
final repair buffering net ``_41271_`` without a stop::

    eco: after   slow            53.6 (0)           22.0 (0)        0.0           0           0   56414
    eco: 1943 cells added, 0 removed, 199 resized, 0 moved, 6328 nets rerouted; cells 54471 before, 56414 after

Against run eco-b0-23's results, ``cmp`` found ``5_eco_routed.odb``,
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.sdc`` equal.
``diff`` of ``6_final.spef`` found only the ``*DATE`` line. The two GDS
files have the same size and 9,154,728 records each; compared record by
record with this snippet, run once here, only the time stamps of the
library (BGNLIB, 1 record) and of the structures (BGNSTR, 123 records)
differ::

    def recs(p):
        d = open(p, 'rb').read(); i = 0
        while i < len(d):
            n = int.from_bytes(d[i:i+2], 'big')
            if n == 0: break
            yield d[i+2:i+4], d[i+4:i+n]; i += n
    # count the record types whose type or data differ, pairwise

So the database that run signoff-b0-8 signed off is the one that one
``make b0`` at that commit builds from A0 of run eco-a0-11. A0 itself was
not rebuilt in this run, and no clean clone built both steppings.
