Run hold-1: hold buffers on the port paths
==========================================

Release 1.5 counted 771 hold buffers on the tile's port paths, against 291 in release 1.4, and 3,582 on the top's, against 3,353. This run traces them path by path, tries the clock tree fixes that the rise suggested, and keeps the one change that removes buffers instead of moving them: hold repair may now use the kit's delay cells.

Trace
-----

``make port-hold`` runs ``flow/timing/port_hold.tcl`` on each level's routed netlist and router parasitics with the FF libraries alone. For every input port it takes the worst hold path, the register that ends it, that register's clock arrival early and late against the mean arrival that the port budgets count from, the clock gate in its branch and the hold buffers on the path. ``scripts/port_hold.py`` tables them by port group. The builds of release 1.4 (commit a39ace1) and release 1.5 (commit b8feed2) were traced with the same two scripts, the environment set by hand to their folders.

Means over the ports of a group, in ps at FF. Buffers counts the hold buffers on each port's worst path, delay their delay, late and early the capture register's clock against the mean, and gate the gate's own delay where the register is gated.

.. list-table:: Tile
   :header-rows: 1

   * - Ports
     - Count
     - Buffers, 1.4
     - Late, 1.4
     - Buffers, 1.5
     - Late, 1.5
     - Early, 1.5
     - Gate, 1.5
   * - ``node_rsp_data``
     - 320
     - 414
     - +12.5
     - 583
     - +9.4
     - -12.0
     - 15.3
   * - ``ray_data``
     - 64
     - 177
     - +12.5
     - 140
     - +13.1
     - -9.0
     - 14.9
   * - ``bound_value``
     - 32
     - 41
     - +14.3
     - 24
     - +2.8
     - -17.2
     - 14.9
   * - other inputs
     - 34
     - 32
     -
     - 24
     -
     -
     -
   * - all
     - 450
     - 664
     -
     - 771
     -
     -
     -

.. list-table:: Top
   :header-rows: 1

   * - Ports
     - Count
     - Buffers, 1.4
     - Late, 1.4
     - Buffers, 1.5
     - Late, 1.5
     - Early, 1.5
     - Gate, 1.5
   * - ``nodeN_rsp_data``
     - 1,280
     - 2,466
     - +15.1
     - 2,154
     - +13.9
     - -17.8
     -
   * - ``ray_in_data``
     - 256
     - 831
     - +14.3
     - 1,337
     - +21.3
     - -14.5
     - 17.8
   * - ``ray_in_tag``
     - 16
     - 48
     - +15.0
     - 80
     - +23.0
     - -13.3
     - 18.4
   * - other inputs
     - 196
     - 10
     -
     - 6
     -
     -
     -
   * - all
     - 1,748
     - 3,355
     -
     - 3,577
     -
     -
     -

One path shows the budget. On ``node_rsp_data[100]`` of the tile in release 1.5 the input delay counts from the register that the constraints pick at the mean, whose early arrival is 108.9 ps. The capture register ``node_data[100]`` is clocked at 130.5 ps late, through a leaf buffer and the gate copy ``u_node_gate.u_icg_copy4`` (21.0 ps). Uncertainty adds 8.0 ps and the library hold 5.8 ps, with no common path credit between the reference pin and the capture clock. The port buffer gives 21.2 ps, so the path misses by about 13 ps before the repair's margin of 10 ps, and one BUFx2 of 35.7 ps was added:

.. code-block:: text

                 0.0  108.9 v input external delay
     1   13.7   21.2  131.1 v input3412/Y (BUFx2_ASAP7_75t_R)
     1    0.6   35.7  166.7 v hold8992/Y (BUFx2_ASAP7_75t_R)
     ...
    27   18.9   21.0  129.0 ^ u_node_gate.u_icg_copy4/GCLK (ICGx8DC_ASAP7_75t_L)
                 1.5  130.5 ^ node_data[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 8.0  138.5   clock uncertainty
                 0.0  138.5   clock reconvergence pessimism
                 5.8  144.3   library hold time

What the trace shows:

- The tile's gated input registers do not sit later against the mean than release 1.4's ungated ones. ``node_rsp_data`` went from +12.5 to +9.4 ps and ``bound_value`` from +14.3 to +2.8 ps.
- The tile's rise in the port class is mostly a change of class. In release 1.4 an enable multiplexer stood between each port and its register, and the repair put its buffers after it, where ``scripts/hold_buffers.py`` counts them as functional (376 of 684). The clock gates took the multiplexers away, so the buffers now start at the port. Counted on the port paths themselves, the tile went from 664 to 771. The 107 more come from ``node_rsp_data`` (+169), whose path lost the multiplexer's delay and is now a port buffer and a wire.
- Every bare port path needs about one buffer, since the need (the clock's OCV on both ends, 8 ps of uncertainty, the library hold and the 10 ps margin) exceeds a port buffer's delay even with the register at the mean.
- The top's ray intake registers sit 21 to 23 ps late, 7 to 8 ps later than in release 1.4, behind gate copies of 18 ps. Their ports took 506 more buffers. The hold repair strung BUFx2 cells of about 12 ps each on them, up to six on one port (``ray_in_data[100]``: six of 11.7 ps for a need of 45 ps).

Clock tree trials
-----------------

Each trial moved the leaf buffer or clock gate in front of a group of port registers up the tree onto the net that drives its driver (``flow/lib/clock.tcl`` in commit ffca9e9, taken out in 96271cc). Figures are from the dev build after routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile hold buffers (port)
     - Top hold buffers (port)
     - Result
   * - release 1.5
     - 809 (771)
     - 3,592 (3,582)
     -
   * - every group to 25 to 45 ps ahead of the mean at SS
     - 781 (610)
     - not routed
     - the tile's functional class rose from 24 to 132, since the registers behind the node gate feed the slab's first stage through pass-through fields, and the clocks check still passed with the worst port register 36.8 ps ahead at SS (within 58.8)
   * - as far as each group's outgoing hold slack allows
     - 745 at the clock tree
     - 4,075 (4,043)
     - the tile's groups have 6 to 12 ps of outgoing slack beyond the margin and a level is about 35 ps, so none moved; at the top 39 leaf groups moved and took the mean with them, and ``nodeN_rsp_data`` rose to 2,809
   * - the top's gate copies alone, with the delay cells below
     - 442 (405)
     - 2,588 (2,529)
     - two of the ray intake's copies moved; the others on the same net slowed, and 93 buffers fewer than without the move did not justify the side effect

No trial was kept. Moving a register earlier hands its hold need on to the paths that leave it, and at the top a third of the registers are port registers, so moving them moves the mean that the budgets count from.

Fix
---

Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the kit's rules keep out with every cell of a fractional drive (``repair_hold`` in ``flow/lib/common.tcl``, commit 7046499). While it runs, the data ports' nets and their port buffers are held, so that no port buffer is sized into a delay cell, and afterwards the delay cells are held from later repair. The clock tree is unchanged.

.. list-table:: Hold buffers on the routed layouts (``make hold-buffers``)
   :header-rows: 1

   * - Level
     - Release 1.5
     - Area, 1.5 (um2)
     - Delay cells (96271cc)
     - Area (um2)
     - With spares and the fast corner's reference (350aece)
     - Area (um2)
   * - tile, all
     - 809
     - 69.56
     - 442
     - 35.65
     - 566
     - 43.27
   * - tile, port paths
     - 771
     -
     - 405
     -
     - 533
     -
   * - top, all
     - 3,592
     - 301.81
     - 2,681
     - 199.34
     - 1,823
     - 148.34
   * - top, port paths
     - 3,582
     -
     - 2,629
     -
     - 1,768
     -

The last two columns are the dev build at commit 350aece, with the spare cells of run spares-1, the intersection pins of run route-7 and the reference register below. The tile's count rose again with the spare cells, which moved its placement. The flow's own timing there: tile setup +21.2 ps at SS and hold +10.5 ps at FF after the final stage, top +40.3 and +10.2 (release 1.5: +18.5 and +10.1, +38.0 and +10.1).

Reference register
------------------

With the spare flops on the tree, the top's sign-off slack failed hold at FF by 13 ps on 182 node return ports (``signoff run signoff/rtu_top.toml --only slack,electrical``, dev build before commit 350aece), while the flow had left them at +10 ps. The input budgets count from the register whose clock arrives nearest the mean. Sign-off reads one corner a session and picks that register at FF alone, here ``u_ray_intake.hold_ray[22]`` at 232.6 ps. The flow reads both corners in one session, where the constraints pick the register nearest the mean at both, and its reports show that register at 252.0 ps at FF. The flow therefore repaired the ports' hold 19 ps too kindly.

The top's functional constraints now take the reference register by name when the flow gives one (``::port_reference_pin``), and the flow names the register nearest the fast corner's mean, from the same arrivals as the constraints' helper, each time it reads the constraints after the tree is built (``read_sdc_at_fast_mean`` in ``flow/rtu_top/setup.tcl``). Sign-off, which gives no name, keeps its own choice. On the same build the top's sign-off slack then passed at +49.9 ps setup and +9.6 ps hold, against the flow's +10.2 ps (``--only slack``, 60 of 60 items, 710 s on 15 cores). The tile's sign-off hold was +10.1 ps against the flow's +10.5 ps, so the tile keeps the constraints' own choice.

The sign-off timing, the power of the hold buffers and their counts on the release layouts are in the release 1.6 record.

Not done
--------

- No input register group was ungated. The RTL is frozen in this release, and the trace does not show the gates as the cause.
- The top's ray intake registers still sit about 26 ps late against the mean at FF and keep 659 buffers on the dev build.
- The trace uses the router's parasitics, not the sign-off's extraction.
