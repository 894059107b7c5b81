Run 11: trunk guides on M6 and M7, detailed route, ECO stopped
==============================================================

Run 11 repeats run 10's detailed routing from the same global-route database
(the whole block routed again after the stage's repairs, flow/
post_global_route.tcl), alone on the machine at 14 threads. It routed to no
violations in 45 minutes.

Rule 2
------

scripts/check_rules.tcl on the routed database::

    PASS rule_m7_tracks           0 violations, 829 reserved tracks clear
    FAIL rule_clock_layers        515 of 572 non-leaf core_clk nets leave M6 and M7 beyond pin access
    PASS rule_padding             0 violations on 12829 cells with five or more signal pins

.. list-table::
   :header-rows: 1

   * - M1 to M5 length beyond pin access
     - Run 9
     - Run 11
   * - under 1 um
     - 64 nets
     - 69 nets
   * - 1 to 3 um
     - 43
     - 47
   * - 3 to 10 um
     - 122
     - 117
   * - over 10 um
     - 291
     - 282

Re-routing the block gave the intended guides on some trunk nets
(clknet_2_0_0_u_ghash.tag_clock: 42 of 78 guide cells on M6 and 16 on M7),
but not on others. The global router's clock layer range is a preference
and not a bound::

    clknet_0_u_ghash.early_clock       guides M4 59 M5 31 M6 4 (buffer loads only)
    clknet_1_0__leaf_core_clk          guides M6 26 M7 8 M5 11 M4 6, 71.7 um on M1 to M5 routed
    clknet_4_5__leaf_u_ks_buffer...    a buffer and a flop clock pin on one net

The last kind is a net that drives both a buffer and flops: the router
counts it as a leaf net, the rule as a non-leaf net. A bound on the trunk
needs a route of its own: the non-leaf nets routed first with M6 and M7 as
their only layers, then kept while the rest is routed. That is the next
step for rule 2.

ECO round
---------

The routed block read worse than run 9's before the round::

    eco: routed block, worst setup -127.8 ps, worst hold -93.4 ps
    eco: 257 weak drivers of rxdma nets between the stages
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7066/Y' and net 'net7065' at grid (147345, 131385): found route to 2 pins, expected 5

The round's repair builds its estimates from the incremental global routes,
which the loaded database rebuilds only in part. Run 9's round passed this
point, this one did not. The setup loss came with the second global route,
which no repair followed. The read of the extracted parasitics also showed
that the bracketed port-buffer names defeat OpenROAD's own SPEF reader, not
only sign-off's::

    [WARNING STA-1648] ...5_4_eco_input.spef line 3898516, instance scan_in_buffer\[9\]:A not found.

The run was stopped here, as the session's time would not have covered
another round, the final step and a sign-off run. The published figures stay
run 9's. For the next run:

- route the non-leaf clock nets alone first, bounded to M6 and M7, and keep
  them while the rest is routed;
- repair timing after the second global route;
- run the ECO's repair on the extracted parasitics before the incremental
  global route starts.
