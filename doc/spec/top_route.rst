Top scan, clock tree and routing
================================

The top is built on the views of the routed tile. Its own flops become scan flops after the floorplan, and its four own chains are stitched after global placement. The clock tree, repair, routing, fill and the GDS merge follow, each as a stage of its own in ``build/rtu_top``.

Scan
----

The RTL of ``rtu_top`` wires the tiles' chains into the four test buses, so the tiles' scan pins carry the same nets in the RTL and in the layout. ``flow/rtu_top/scan.tcl`` adds the top's own chains on lines 8 to 11, between ``u_tile5``'s ``scan_out[k]`` and the top's ``scan_out[8 + k]``:

- The core flops are cut into four bands of equal count, north first, and each band is walked in strips of 10.8 um, alternating east and west.
- The 85 register-clock flops form one segment in the middle of the last chain. A lockup latch (DLLx1, open while its clock is low) stands on the launching flop's clock leaf at both changes of clock. Every chain therefore ends on a core flop, and its ``scan_out`` stays in the core clock's domain.
- No chain ends on a synchronizer's first stage (``*_sync.stage1``).
- Buffers that placement had put on the wires from ``u_tile5`` to the ports are removed with the wires. A new buffer drives each ``scan_out``.
- The chains are written to ``build/rtu_top/scan_chains.json`` in shift order, and the scan flush compares its trace with that file.

Right after the clock tree is built, the same chains are stitched again along the clock leaves (``order_scan_chains``, run record ``scan-order-1``). The core flops of the four chains are taken leaf by leaf, the leaves in serpentine strips by their centroid, and cut again into runs of the same lengths. The register-clock segment is ordered the same way within itself and keeps its place and its two lockup latches, each of which moves to the clock leaf of the flop that now launches into it. The rules above still hold, and ``scan_chains.json`` is rewritten.

Clock tree
----------

The clock enters on the west edge and runs east along the band's centre line, between the two rows of tiles, whose clock pins face the band.

- A root buffer at the pin and a repeater halfway drive the trunk to a driver at the middle of the five columns of tiles.
- Two arms run from there to a pair driver on the centre line at each column's pins. The northern and the southern tile of a column hang on stubs of equal length. The arms' wire put the middle column's tiles about 50 ps before the outer ones (flat timing of release 1.0 at SS: ``u_tile0`` and ``u_tile5`` at 356.5 ps mean, ``u_tile2`` and ``u_tile3`` at 405.2 ps).
- Trunk and arms are BUFx24 and route on a rule of double width and spacing, and the pair drivers are BUFx16f. The script finds the pins, columns and centre line from the placed design.
- Column balance: each column gets BUFx12 delay buffers in front of its pair driver, one at a time, as long as each leaves its pins no more than 5 ps after the latest column's by the placement estimate; a buffer that would is taken out again. The middle column takes two. Flat timing takes the port budgets from the mean arrival over all the unit's registers, 14 of every 15 of them in the tiles, and sign-off from the top's own registers; with the middle column early, the unit's mean fell 12 ps ahead of the top's and flat timing read the node ports' hold at -2.7 ps where sign-off read +5.8 ps.
- The top's own registers hang on a feed buffer beside the middle driver, and the tree builder builds below it with a skew bound of 40 ps. Delay buffers in front of the feed bring the latest top register within 25 ps of the latest tile register, which the script takes from the tile's timing model (``max_clock_tree_path``, 199 ps at SS).
- Clock gates are ICGx8DC, split into copies of at most 32 registers and placed at the centre of their registers.

Clock nets route on M4 to M7. Over all registers the insertion delay is 401.9 ps at SS and 272.2 ps at FF in flat timing (run clock-1). The far tile's pin lies 390 um from the clock port, which alone takes about 190 ps at SS. The stage budget first assumed 300 ps and now takes a ceiling of 450 ps ("BOULDER-RTU specification", Timing budgets).

Repair and routing
------------------

Setup and hold are repaired at SS and FF after the tree, on the global routes, and once more for hold on the extracted wires, where only the nets that this touches are routed again. The repair on the global routes adds no cures against crosstalk into the tiles' inputs or on wires over the tiles. The layout tool adds them unless its settings for the top turn them off, and on the routed top they came to 16,708 buffers in the band, which started detailed routing 397 tracks over capacity (run route-3). Signals route on M2 to M7, and M8 and M9 carry only the grid. The flow leaves ``scan_en`` free and times it against the clock edge, so it receives hold buffers towards every tile.

Two features of the floorplan serve the router:

- The tiles stand on a pitch of 1,704 sites (92.016 um, run route-2), the tile's 1,504 sites and a channel of 200. The pitch is a multiple of 0.432 um, so their M3 and M5 pins fall on the top's tracks.
- The notch's routing blockage stands 0.2 um off the edges that hold node pins (M4 on the west edge, M5 on the south edge) and off the rails' cut ends (M2), and the intersection pins keep 0.3 um clear of every M7 strap's via stack on the south edge.

Port buffer ECO
---------------

Every data port has a buffer beside its pin after placement, but setup repair may later take one out of a path: on layout top-r4 ``result_ready`` drove an AND2 directly, and the sign-off electrical check failed it (run top-s5). A scripted stage on the routed database (``flow/rtu_top/eco.tcl``) therefore finds each port whose net reaches a cell other than a buffer or a tile, inserts a BUFx2 one micron inside the pin, keeps it from later repair, and places it with every other cell locked. Only the touched nets lose their wires and are routed again. Fill and the GDS start from this stage. On layout top-r5 it buffered ``result_ready`` alone, with no router violations, and slack at SS and FF stayed at +35.9 and +10.1 ps.

GDS
---

``flow/rtu_tile/gds.py`` streams the top's DEF with the kit's cells and the tile's own GDS. Every LEF is given by its absolute path, because the reader looks for a relative path from the DEF's folder and places a mirrored block without its height when its LEF is missing.

Results
-------

Run top-r1 reached GDS with +9.0 ps of setup slack at SS and +10.2 ps of hold slack at FF, with no router violations and 57,322 cells of the top's own. The global route left 771 tracks of overflow in the band, which detailed routing cleared.
