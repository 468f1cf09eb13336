12: ECO stage after routing
===========================

The flow now has an ECO stage between routing and the GDS. It reads the routed database with the
route stage's extracted wires at both corners, repairs slew and capacitance, setup, and hold in
the functional and shift modes, and routes again only what the repairs touched. The GDS, the
sign-off DEF and the netlist of the scan and MBIST simulations now come from ``eco.def`` and
``eco.v``. Each of the four modes is timed at each corner in its own session, on the route stage's
SPEF before the stage and on its own extraction after it. The stage ran on copies of the run 11
routed build (the same ``route.def``), so synthesis to routing was not redone.

The stage digests had named the DEFs by their path in the build folder, so a copy under another
``BUILD`` looked changed from the floorplan on. They now name them as under ``build/``, which
leaves the digests of existing builds as they were.

First trial, 0.1 ns hold margin
-------------------------------

With the route stage's own margin of 0.1 ns the ECO added 108 cells and resized 17, and 279 nets
came out with new wires. Two scan inputs at the fast corner have 0.096 and 0.099 ns of hold slack
(``line_tag[30][0]/SCD`` and ``tag[193]/SCD``), driven straight from the PSRAM pad flops
``psram_dq_q[5]`` and ``psram_dqs_q[0]``, whose nets placement keeps untouched. The repair said
that it could not meet the margin there and put 107 delay cells on nearby endpoints instead, while
the worst two stayed where they were. Sign-off read 0.095 ns on the first of them in run 11, so
on the extracted wires the flow and sign-off agree within 1 ps, and the 0.1 ns margin only asked
the ECO for the impossible. The stage now keeps 0.05 ns in hand (``eco_hold_margin``).

Current design, 0.05 ns margin
------------------------------

The design repair changes two cells, and nothing else is touched. The route stage's hold repair
had made ``load_slew12461`` (a ``sg13g2_buf_8`` after the tree) a delay cell driving 227 um of
wire on the ``host_cs_n`` net to the SPI resets. The repair reported the net as one ahead of reset
pins that switching neighbours could flip, put a ``sg13g2_buf_2`` (``load_slew14246``) on it and
made the delay cell a ``sg13g2_buf_1``. No slew or capacitance limit was broken. The same repair
run inside the route stage, after its hold pass, saw the net but changed nothing, because the new
wire had only its estimate there, so the change stays with the ECO. Five nets were routed again,
with no router marker and no antenna violation, and the worst slack of every mode and corner
stayed as it was. The repair's warnings that coupling could flip seven nets ahead of reset pins
and push two SRAM enable pins over its own slew aim (0.392 against 0.357 ns) were left as they
are, since no limit that sign-off checks is broken. They are not analysed further.

A second ECO on the stage's own result changed nothing. Its log said that the routed design was
passed on unchanged and that nothing was routed again, and ``eco.odb`` and ``eco.def`` were
byte-identical to their inputs. The stop on router markers or antennas, an unreadable route
summary, a missing SPEF and an empty timing report were each seen to stop the stage on a doctored
copy.

Demonstration, margin raised by 0.1 ns
--------------------------------------

On a further copy the stage ran with ``FLOW_HOLD_MARGIN=0.15``, which ``flow/eco.tcl`` reads from
the environment for trials only (the stage's digest does not see it). The functional hold repair
found 287 endpoints under the margin and added 908 delay cells, the shift repair 648 more, and
the design repair the same buffer as above, 1,557 cells in all (1,556 ``sg13g2_dlygate4sd2_1``),
with 5 cells resized. 3,604 nets were routed again, with no router marker and no antenna
violation, and utilization rose from 54.4% to 55.2%. The stage took 30 s. Endpoints under 0.15 ns
of hold at the fast corner in the functional mode fell from 287 to 6. The two pad-flop inputs
remain the worst.

.. list-table:: ECO at 0.15 ns, worst slack in ns at the fast corner, functional mode
   :header-rows: 1

   * - Path group
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - asynchronous
     - +4.938
     - +4.938
     - +0.123
     - +0.235
   * - clk
     - +3.863
     - +3.836
     - +0.096
     - +0.096
   * - host_sclk
     - +5.609
     - +5.608
     - +0.128
     - +0.166
   * - jtag_tck
     - +23.469
     - +23.469
     - +0.158
     - +0.170
   * - psram_ck
     - +0.639
     - +0.639
     - +6.195
     - +6.195

.. list-table:: Summary of the three ECO runs
   :header-rows: 1

   * - Figure
     - 0.1 ns (first trial)
     - 0.05 ns (current)
     - 0.15 ns (demonstration)
   * - cells added
     - 108
     - 1
     - 1,557
   * - cells resized
     - 17
     - 1
     - 5
   * - nets routed again
     - 279
     - 5
     - 3,604
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - endpoints under 0.15 ns hold, fast, functional
     - 265 (from 287)
     - 287
     - 6
   * - worst hold, fast (ns)
     - +0.096
     - +0.096
     - +0.096
   * - worst setup, slow, functional (ns)
     - +0.003
     - +0.003
     - +0.002

The worst functional setup slack in the flow, +0.003 ns on ``host_io``, counts the pad and bond
pad shapes in the extracted port nets, which the sign-off extraction does not; sign-off read
+2.114 ns there in run 11. The sign-off command did not run on the demonstration copies, and no
GDS was streamed from them. The current design's GDS was checked in the closing run (run 13).
