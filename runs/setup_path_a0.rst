Worst setup path of A0 (run signoff-a0-2)
=========================================

At every corner of run signoff-a0-2 the worst setup path runs from
``l1_req_ready`` to ``u_address_unit.out_addr[0][41]``: +37.5 ps at SS,
+201.2 ps at TT and +292.4 ps at FF. It was read again in an OpenSTA session
on the netlist of run eco-a0-2 (``6_final.v``), its SPEF
(``5_eco_route.spef``), the kit's SS Liberty of the LVT and SLVT cells and the
macros, and ``constraints/func.sdc`` with ``STEPPING=A0``, propagated clocks
and on-chip variation::

    report_checks -from l1_req_ready -fields {fanout cap slew input_pins} -digits 1

    Fanout    Cap   Slew  Delay   Time   Description
                          266.6  266.6   clock network delay (propagated)
                          530.0  796.6 v input external delay
         1    2.8   16.9    5.0  801.6 v l1_req_ready (in)
         1    2.5   51.0   95.1  896.7 v hold20253/Y (HB4xp67_ASAP7_75t_L)
         7    7.2   38.8   47.3  944.7 v input1150/Y (BUFx2_ASAP7_75t_L)
         3    3.0   48.3   36.4  982.3 ^ _66110_/Y (NAND2x1_ASAP7_75t_L)
         6    4.6   58.4   32.3 1014.8 v _66119_/Y (AOI21x1_ASAP7_75t_L)
        16   14.5   51.3   50.7 1065.9 v place13325/Y (BUFx3_ASAP7_75t_L)
                    54.1    6.8 1072.7 v place13324/A (BUFx5_ASAP7_75t_L)
        31   24.9   58.9   52.4 1125.2 v place13324/Y (BUFx5_ASAP7_75t_L)
                    85.0   21.9 1147.0 v _66214_/B (AND2x2_ASAP7_75t_L)
         1    0.6   13.2   39.7 1186.7 v _66214_/Y (AND2x2_ASAP7_75t_L)
         1    0.5   13.1   25.1 1211.9 v _66215_/Y (AO21x1_ASAP7_75t_L)
         1    9.1   47.3   39.8 1251.7 v place12936/Y (BUFx2_ASAP7_75t_L)
                    48.3    4.1 1255.8 v _66216_/B (NAND2x1_ASAP7_75t_L)
         1    0.6   30.3   19.5 1275.3 ^ _66216_/Y (NAND2x1_ASAP7_75t_L)
         1    0.5   13.6   26.3 1301.7 ^ _66217_/Y (OA21x2_ASAP7_75t_L)
                                1301.7   data arrival time
                          223.9 1399.9   clock network delay (propagated)
                          -35.0 1364.9   clock uncertainty
                          -24.1 1340.8   library setup time
                                  39.1   slack (MET)

The data path is 505.1 ps, as in sign-off. The session gives 1.6 ps more
slack because, with one corner loaded, the port budget's reference register
is ``u_transposer.buffer_q[0][999]`` at 266.6 ps instead of
``u_address_unit.current[3]`` at 268.2 ps.

What sets it
------------

Of the 611 ps that the port budget leaves inside (1,176 ps less 35 ps of
uncertainty and 530 ps of external delay), the clock takes 42.7 ps, because
the capture flop's leaf arrives early against the derated mean, and the flop's
setup 24.1 ps. The data path takes the rest:

====================================================== ======== ======
Stage                                                  Delay    Wire
====================================================== ======== ======
Port and hold buffer ``hold20253`` (HB4xp67)           100.1 ps 0.0 ps
Input buffer ``input1150``, 7 loads                    47.9 ps  0.6 ps
Request-taken logic (NAND2, AOI21)                     70.0 ps  1.3 ps
Buffer tree, 16 and 31 loads                           110.4 ps 7.3 ps
Bit mux beside entry 1 (AND2, AO21)                    86.7 ps  21.9 ps
Buffer and 30 um back east, NAND2, OA21 at the flop    89.8 ps  4.1 ps
Total                                                  505.1 ps 35.2 ps
====================================================== ======== ======

The ready fans out to every bit of both request entries. The unit keeps two
requests, the first on the port, and a take shifts entry 1 into entry 0, so
the term drives the next state of 154 flops (address, tag and size of both
entries) and the 2-bit count: 156 endpoints, 22 of them under 60 ps of slack
at SS. Three things set the delay:

- The hold buffer at the port, 95.1 ps at SS. The flow's hold repair put it
  on the port itself, in front of the whole fan-out. In an FF session of the
  same kind the ready's shortest path (to ``out_count[1]``) holds with
  +52.0 ps, of which the buffer gives 37.0 ps.
- The fan-out, two buffer levels after the taken logic (110 ps).
- Placement. The port is on the east edge at (127.3, 125.0) um, the input
  buffer and the taken logic sit 27 um west of it at x 100 um, and the buffer
  tree leads 16 um further west and 23 um north to the bit mux at
  (84.5, 147.7). Entry 1 (``out_addr[0][105]`` at (82.9, 148.2)) and the adder
  register (``alloc_addr[41]`` at (83.2, 135.0)) are placed there, while
  entry 0 is at (115.5, 148.0), nearer the pins, so the path turns back 30 um
  east. It is about 95 um long, on a unit whose 156 request flops spread over
  x 77 to 125 um. The wire itself adds 35 ps (7%), the rest is cell delay,
  partly into wire load (24.9 fF at ``place13324``, 9.1 fF at ``place12936``).

In run eco-b0-1 the B0 ECO put ``load_slew20975`` (BUFx5, 18 loads) under
``place13324`` to meet the 100 ps transition limit. It adds 52.1 ps and makes
the AND2 25.0 ps faster, so the path lost about 27 ps and stands at +10.8 ps
(run signoff-b0-1), 26 ps below the next path of B0 (+37.0 ps, in the
transposer).

Repair without RTL
------------------

A what-if in the same sessions resizes ``hold20253`` to a BUFx2, which the B0
ECO is allowed to do:

============================== ============= ================
Figure                         As routed     hold20253 BUFx2
============================== ============= ================
Setup at SS, worst ready path  +39.1 ps      +115.7 ps
Hold at FF, 5 ps uncertainty   +52.0 ps      +23.7 ps
============================== ============= ================

With B0's 10 ps of hold uncertainty the hold figure would be about +18.7 ps.
The ready paths would then no longer be the worst of either stepping: A0's
next path has +91.8 ps and B0's +37.0 ps. The what-if keeps the wire
parasitics and was not placed, routed or extracted, so both figures are
estimates until an ECO run gives them.

RTL change
----------

No RTL change is needed: setup is met at every corner of both steppings, and
the resize above gives about 77 ps. A registered ready with a skid stage
would take the port path down to one flop, but it costs more than it gains
here:

- The L1 would have to accept a request in the cycle after it lowers
  ``l1_req_ready``, which changes the request interface, the integration notes
  and the bench's L1 model.
- A third request entry and the ready register add 78 flops and their muxes,
  about 37 um² (0.5% of A0's cell area, estimate).
- The RTL is frozen, so A0 would be rebuilt from synthesis in the fixed
  outline and both steppings signed off again, more than the 6.5 hours that a
  rebuild from the grid stage takes.

Not checked
-----------

The sessions used the kit's Liberty, not sign-off's own copy of the
sequential cells, and loaded one corner at a time. The what-if was not run
at TT and not on B0's netlist.
