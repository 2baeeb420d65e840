Top scan, clock tree and routing
================================

The top is built on the views of the routed tile. Its own flops become scan flops after the floorplan, and its four own chains are stitched after global placement. The clock tree, repair, routing, fill and the GDS merge follow, each as a stage of its own in ``build/rtu_top``.

Scan
----

The RTL of ``rtu_top`` wires the tiles' chains into the four test buses, so the tiles' scan pins carry the same nets in the RTL and in the layout. ``flow/rtu_top/scan.tcl`` adds the top's own chains on lines 8 to 11, between ``u_tile5``'s ``scan_out[k]`` and the top's ``scan_out[8 + k]``:

- The core flops are cut into four bands of equal count, north first, and each band is walked in strips of 10.8 um, alternating east and west.
- The 84 register-clock flops form one segment in the middle of the last chain. A lockup latch (DLLx1, open while its clock is low) stands on the launching flop's clock leaf at both changes of clock. Every chain therefore ends on a core flop, and its ``scan_out`` stays in the core clock's domain.
- No chain ends on a synchronizer's first stage (``*_sync.stage1``).
- Buffers that placement had put on the wires from ``u_tile5`` to the ports are removed with the wires. A new buffer drives each ``scan_out``.
- The chains are written to ``build/rtu_top/scan_chains.json`` in shift order, and the scan flush compares its trace with that file.

Right after the clock tree is built, the same chains are stitched again along the clock leaves (``order_scan_chains``, run record ``scan-order-1``). The core flops of the four chains are taken leaf by leaf, the leaves in serpentine strips by their centroid, and cut again into runs of the same lengths. The register-clock segment is ordered the same way within itself and keeps its place and its two lockup latches, each of which moves to the clock leaf of the flop that now launches into it. The rules above still hold, and ``scan_chains.json`` is rewritten.

Clock tree
----------

The tree builder treats each tile's clock pin as a sink that carries the tile's own insertion delay, which the timing model of the routed tile gives (``max_clock_tree_path``, about 230 ps at SS). The tree therefore reaches the tiles' pins about 230 ps before the top's registers, and the tiles' registers are balanced with the top's. A skew bound of 40 ps keeps the builder from spending skew on data paths. Clock nets route on M4 to M7.

With the tile's tree inside each tile, the top's registers see about 470 ps of insertion at SS (run top-r1, and flat timing over all registers). The stage budget in the specification assumes 300 ps. The 5% OCV term of the budget grows from about 30 ps to about 47 ps, which the routed top still meets.

Repair and routing
------------------

Setup and hold are repaired at SS and FF after the tree, on the global routes, and once more for hold on the extracted wires, where only the nets that this touches are routed again. Signals route on M2 to M7, and M8 and M9 carry only the grid. The flow leaves ``scan_en`` free and times it against the clock edge, so it receives hold buffers towards every tile.

Two features of the floorplan serve the router:

- The tiles stand on a pitch of 1,576 sites (85.104 um), a multiple of 0.432 um, so their M3 and M5 pins fall on the top's tracks.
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
