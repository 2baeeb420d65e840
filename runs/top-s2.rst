Runs top-s2 and top-s3: sign-off of the mended top, without drc
================================================================

After run top-s1 the top was relaid twice, and each layout was judged by the sign-off command with every check but drc (311 windows at about 7 minutes each) and the bench, coverage and mutant checks, which CI runs on every landing.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Result
   * - top-s2
     - top-r2 (commit 4b55137: scan segment between two lockup latches, shift-mode bound, GDS merge mended)
     - all but drc, bench, coverage and mutants; stopped once top-s3 had superseded it
     - lvs, slack (60 of 60, every mode), gatesim (22 of 22), grid, placement, routing, electrical, parasitics, corners, macros, equiv, rtl and structure passed; crossings failed; power and ir could not run
   * - top-s3
     - top-r3 (commit e116a31: the reset bypass as a kept AO22 cell, scan_en at the mean clock arrival)
     - crossings, structure, equiv, rtl, slack
     - crossings passed (11 of 11), slack failed in capture mode

The failing lines:

.. code-block:: text

   top-s2  FAIL  crossings    10 of 11 items passed
             fail reset/rst_n: rst_n reaches u_csr.u_config_gate.u_icg.ENA, which is no flip-flop,
             rst_n reaches u_ray_intake.u_hold_gate.u_icg.ENA, which is no flip-flop,
             rst_n reaches u_tile0.leaf_ready, which is no flip-flop and 1234 more
   top-s2  ERROR power, ir
             error run: macro.report: there is no file build/signoff/rtu_tile/report.json
   top-s3  FAIL  slack        58 of 60 items passed
             fail output_setup/capture/SS: -0.18382 ns, rst_n to leaf1_req_valid; 14 of 335 endpoints miss
             fail setup/capture/SS: -0.14856 ns, rst_n to u_leaf_arb.leaf_req_data[34]$_DFFE_PP_/D;
             479 of 12690 endpoints miss

Causes and fixes:

- crossings (top-s2): synthesis had merged the reset synchronizer's test-mode bypass into the gates behind the reset (``rst_n`` entered an OA222 twice), so holding ``test_mode`` low no longer cut the pin's path in a structural search. The bypass is now one AO22 cell that synthesis keeps (an RTL change with this reason), and top-s3 passed all 11 items.
- power and ir (top-s2): the top reads each tile's power from the tile's own run, which was still going (run tile-s2, which then passed).
- slack (top-s3): in capture mode the bypass passes ``rst_n`` straight on, under the functional bound of one core period, but the flow held ``test_mode`` low and never timed the pin's path into the bypass cell, which it had placed in the middle of the band behind twelve slew buffers. The flow now leaves ``test_mode`` free, as it does ``scan_en``, so that path is repaired to the same bound (layout top-r4, run top-s5).
- On the way, ``scan_en`` had been timed in the flow against the ideal clock edge, which gave it hold chains of 25 buffers to every tile, and in top-r3 before that change those chains missed setup by 18 ps. The flow now times it at the mean clock arrival, and top-r3 routed at +67.3 ps setup and +10.1 ps hold.

The sign-off sdc check (CI's early run) also asked for a budget on the scan ports in the functional mode and an outside share above zero; they now take 100 ps, stated in the configuration.
