A second ECO round on eco-9's routed database
=============================================

eco-9's ECO repaired setup to -106.3 ps and hold to -14.9 ps on its
estimate, and then lost the gain in its detailed route of the whole block:
sign-off read -136.8 ps of setup and -33.8 ps of hold at FF. Run eco-10
tries a second round that keeps every wire of the first and routes only the
nets that it changes, so that the repair is judged on the wires it was made
on. The variant ``eco10`` starts from eco-9's ECO database (its
``5_4_eco_1.odb`` copied in as ``5_3_fillcell.odb``) and runs the ECO as a
later round::

    make eco FLOW_VARIANT=eco10 NUM_CORES=12 ECO_ROUNDS=1 ECO_FULL_REROUTE_ROUNDS=0

The RTL is that of d96219c, as for every layout. None of the four starts
below reached a database that sign-off judged; the round stays off
(``ECO_ROUNDS`` = 1), and ``make signoff`` runs the first round as eco-9
did.

Starting the round
------------------

Three starts stopped before repair. Their causes were found in short
sessions of their own on the same database, each trying one order of the
steps before design repair:

- the global router took the wires of the first round as routes and found
  none to the enable and scan-enable pins of the 110 gates that round had
  resized (EST-0026 on 135 nets), and design repair then stopped with
  EST-0104; routing those nets again from scratch removed the warnings;
- with those nets routed, design repair stopped on ``net18108``, routed by
  the global router to one of its two pins (RSZ-0074), the net that also
  stopped eco-8's repair;
- estimated from placement instead, repair ran, but fillers removed after
  the estimate gave EST-0104 again; removed before it, repair ran.

A later round therefore removes the fillers, estimates the nets it changes
from placement, reads the extracted parasitics of every other net, and
resizes no clock gate.

Four starts of the round
------------------------

The repair is the same in all four (the tool's lines)::

    eco before: worst slack max -136.8, worst slack min -33.8, tns max -73904.6
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
        final | 0 | 1103 | 12 | 1 | 11 | +0.0% | -93.280 | -56835.5 | -28567.7 | 949 | u_depcheck.ready\[16\]$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 1103 instances: 7 up, 0 up match, 0 down, 1096 VT
    [INFO FLW-0972] eco: 375 hold buffers on 157 scan inputs
        final | 0 | 2178 | 0 | +0.7% | 11.256 | 0.000 | u_intake.g_carrier[1].u_queue_high.u_ram/wd_in[44]

Setup on the repair's estimate went from -136.8 to -93.3 ps, mostly by
threshold swaps, and hold was met with 11 ps of margin by 2,178 buffers and
375 scan-input pads.

.. list-table::
   :header-rows: 1

   * - Start
     - Nets routed again
     - Detailed route
     - Result
   * - a
     - 9,162, with every net of each changed cell
     - 21,063 / 1,367 / 925 / 11 / 0 markers, 48 min, 42.3 GB
     - setup -202.9 ps, hold -63.2 ps, setup total -36.6 ns on the round's
       own extraction (against -136.8 ps, -33.8 ps and -73.9 ns before)
   * - a2
     - 9,141, of which 441 clock nets
     - stopped in its first pass, once the clock nets were seen
     - no result
   * - b
     - 4,954, of which 0 clock nets
     - 5,116 / 721 markers, then DRT-1231 on
       ``u_pe_table.g_record[24].end_q[19]$_DFF_P_/SE`` in the third pass
     - stopped, no database
   * - c
     - 4,954
     - stopped in its first pass to land the session's work
     - no result

Start a made the total better by half and the worst path worse by 66 ps.
The worst path shows why: the region net
``clkbuf_1_0__f_core_clk_region_0_3`` reached the gate
``u_depcheck.g_ranges[3].u_range_gate.u_icg_copy7`` 208.3 ps after its
driver. The round had routed that clock net again, because two rules
pulled clock nets in. Cells that repair had only given another threshold
voltage were free to move in legalization, and every net of a reconnected
cell counted as changed, so a register with a hold buffer on its data pin
brought its clock net along. Start a2 held threshold swaps in place and
still counted 441 clock nets among 9,141. Start b also counted only the
nets of the pins that changed, old and new: 4,954 nets, none of them a
clock net. Its router then stopped on a pin
without access point (DRT-1231) on a cell that repair had not touched,
which ``signoff help closing`` describes for ECOs on routed blocks. Start c
adds a retry that takes the blocked pin from the log, routes the signal
nets of its cell again and runs the router once more, up to
``ECO_ROUTE_RETRIES`` times; it was stopped in its first pass to leave
time for the clean-clone check before landing, so that retry has not run.

Also found: the ECO stage went on after a failed round. Start b's round
stopped with an error, but the stage extracted the database that start a
had left and copied it to ``5_route.odb``; the log line "eco after" of
start b is start a's. The stage now stops at the first failed step and
removes a round's database before the round (``flow/steps.mk``).

Not run
-------

The final stage, GDS and sign-off on any start. Start a's figures are the
ECO's own extraction and timing, which equalled sign-off's on eco-9, but
sign-off did not judge them. The retry of start c, and the DRC marker of
eco-9 (V1.S.2 between a via of ``clknet_0_core_clk_region_1_1`` and one
of ``net31556``), which a round that keeps every wire does not reach unless
one of the two nets changes.

.. image:: eco-10.png

Cells of start a's database by unit, coloured as in route-7.
