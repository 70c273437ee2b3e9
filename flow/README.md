# Rigaudon-VRE physical flow

The block is synthesized flat by ORFS and then placed by our own OpenROAD stages, one session a stage,
each of which saves an `.odb` in the build folder so that a run restarts from the stage that changed.
Everything is in ASAP7 at the slow corner (SS, RVT first) unless a table says otherwise.

## Running it

A stage is redone when the content of its scripts, constraints or RTL changes, not their dates: each source
has a checksum file under `sums/` in the build folder that is rewritten only when the source changes.

The top Makefile includes `flow/flow.mk`. Its variables are `FLOW_BUILD` (build folder, default `build/flow`),
`FLOW_THREADS` (threads for yosys, openroad and the detailed router, default 4) and `FLOW_VT` (Vt flavours,
primary first, default `RVT`).

| Target | Result |
| --- | --- |
| `synth` | `build/flow/synth.v`, the mapped netlist, and `reports/synth_stat.txt` |
| `synth-stat` | a separate hierarchical synthesis, counted by module in `reports/synth_cells_by_module.txt` |
| `floorplan` | `2_1_floorplan.odb` to `2_5_taps.odb` |
| `place` | `3_1_scan_swap.odb` to `placed.odb`, and the timing reports |
| `check-floorplan` | `scripts/check_floorplan.tcl` on `placed.odb` |
| `check-flow` | `flow/scripts/check_flow.tcl` on `placed.odb`, once for each mode |
| `check-faults` | spoilt copies of `placed.odb` in `faults/`, each of which one of the two checks must reject |
| `cts` | `4_1_clock_tree.odb` and `cts.odb` |
| `route` | `5_1_global_route.odb`, `5_2_global_route_hold.odb` and `routed.odb` |
| `eco` | `eco_ss.odb` and `eco_final.odb`, the routed database after the timing ECO, and its timing at SS and FF |
| `final` | `final.gds`, `final.def`, `final.v`, `final.lef`, `final_SS.spef`, `final_FF.spef`, `rigaudon_vre_ss.lib`, `rigaudon_vre_ff.lib`, `final.sdc` and the final timing reports |
| `hold-eco` | the hold ECO on `final.odb`, in `ECO_BUILD` (default `build/eco`): its `final.odb`, `final.gds`, the other final views and SPEFs, and its timing before and after (see "Hold ECO"); this layout is the hand-off |

The stages are, in order:

| Stage | Script | Database |
| --- | --- | --- |
| synthesis | `config.mk` (ORFS) | `synth.v` |
| core outline, rows, tracks | `scripts/floorplan.tcl` | `2_1_floorplan.odb` |
| macros and keep-outs | `scripts/macro_place.tcl` | `2_2_macro_place.odb` |
| pins | `scripts/pins.tcl` | `2_3_pins.odb` |
| power grid | `scripts/pdn.tcl` | `2_4_pdn.odb` |
| taps and end caps | `scripts/taps.tcl` | `2_5_taps.odb` |
| scan flop swap | `scripts/scan_swap.tcl` | `3_1_scan_swap.odb` |
| global placement and repair | `scripts/global_place.tcl` | `3_2_global_place.odb` |
| scan stitching | `scripts/scan_stitch.tcl` | `3_3_scan_stitch.odb` |
| detailed placement | `scripts/detail_place.tcl` | `placed.odb` |
| timing, area, picture | `scripts/report_timing.tcl` | `reports/` |
| clock tree and setup repair | `scripts/cts.tcl` | `4_1_clock_tree.odb` |
| hold repair at FF | `scripts/hold.tcl` | `cts.odb` |
| global route, slew and setup repair at SS | `scripts/groute.tcl` | `5_1_global_route.odb` |
| hold repair at FF on global-route parasitics | `scripts/groute_hold.tcl` | `5_2_global_route_hold.odb` |
| detailed route | `scripts/route.tcl` | `routed.odb` |
| extracted SPEF of a routed database, a session of its own | `scripts/eco_extract.tcl` | `routed.spef`, `eco_ss.spef` |
| timing ECO at SS: slew, Vt swaps, sizing, hold | `scripts/eco.tcl` | `eco_ss.odb` |
| hold ECO at FF | `scripts/eco_hold.tcl` | `eco_final.odb` |
| fill | `scripts/fill.tcl` | `final.odb` |
| DEF, netlist, abstract, GDS, picture | `scripts/final.tcl` | `final.gds` |
| extracted timing, one corner a session | `scripts/final_timing.tcl` | `reports/final_*` |

Each stage logs to `logs/STAGE.log`, and `logs/times.txt` collects the time and peak memory of each.

## Synthesis

ORFS reads the RTL (`rtl/*.sv`) with the slang frontend, which drops the assertions, and maps at the WC corner.
The macros are black boxes with the platform's LEF and Liberty views. The stock adder map is off and
`SYNTH_ARGS` is `-noabc`, because the full-adder map gives slow arithmetic at this size. `DFFHQx4` goes into
`DONT_USE_CELLS` on make's command line (the platform overwrites the variable in its own file), so that every
flop maps to `DFFHQNx1`, which has a scan twin.

## Floorplan

The core is sized from the synthesized area at 52 % utilization and a 1.4:1 aspect. For the RTL of P3 (0eccee7):

| Quantity | Value |
| --- | --- |
| standard cells after synthesis | 6,822 um2 |
| macros (16 banks of 16.72 x 84, 2 tables of 8.36 x 28) | 22,940 um2 |
| core area, (6,822 + 22,940) / 0.52 | 57,235 um2 |
| width, sqrt(1.4 x 57,235), on the 0.054 um site grid | 283.07 um |
| height, 202.19 rounded to a 2.16 um step | 203.04 um (aspect 1.394) |
| margin from die to core on every side | 2.16 um |

The height is kept to whole 2.16 um steps. A bank in the north row is flush with the top edge, and its M4 pins
then sit on the M4 track grid (0.048 um) while the rows still end on the core edge (0.27 um). The outline was
fixed at RTL freeze to 283.122 x 203.040 um (`core_size` in `settings.tcl`) and never grows.

Scan flops and repair buffers grow the cell area after the core is sized, so the placed utilization comes out
about two points above the target (53.7 % in P3 and P4).

## Macros

Each lane's eight banks form a row, lane 0 flush with the north edge and lane 1 flush with the south edge, with
bank 0 in the west and both lanes' banks in the same columns. The banks' pins are all on one vertical M4 edge
(west in R0), so the banks stand in facing pairs: the even bank is mirrored (MY) and looks east across an 18 um
channel at the odd bank in R0. Pairs stand back to back, and a 10 um gap splits each row into two groups of four.

| Item | Value |
| --- | --- |
| row width, 8 x 16.72 + 4 x 18.04 + 10.04 | 216 um, centred |
| bank channel | 18.04 um |
| middle gap | 10.04 um |
| middle band between the rows | 35 um |
| halo (placement blockage and cut rows) | 1.08 um |

We leave the channels open. The bank channel logic (address, select and voxel registers of both banks of a
pair) belongs beside the pins, and timing-driven placement puts it there. A channel of 18 um takes two banks'
pins (about 270 each at a 0.288 um pitch) on M4 and leaves room for about five hold buffers an input later on.

The two brick tables stand in the middle band just west of the centre, vertically centred, as a facing pair
across a 10 um channel: lane 1's table mirrored on the west, lane 0's in R0 on the east.

## Pins

| Side | Ports | Layers |
| --- | --- | --- |
| west | `rst_n`, `load_*` around the middle band, `setup_*` above them | M4, M6 |
| east | `result_*` around the middle band | M4, M6 |
| north | `clk` at the centre, `axi_clock_enable` beside it, `s_axi_*` and `axi_rst_n` over the free north-west corner | M5, M7 |
| south | `scan_en` and `test_mode` at the centre, `scan_in[i]` and `scan_out[i]` under the i-th eighth of the core | M5, M7 |

The north and south pins stay above M4 because the banks there obstruct M1 to M4. Within a group the pins are
spread evenly and alternate between the side's two layers, each on its track grid.

## Power grid

| Layer | Use | Width, pitch (um) |
| --- | --- | --- |
| M1, M2 | rails along the rows | 0.018, 0.54 |
| M5 | straps, also over each macro, joined to its M4 supply stripes | 0.12, 5.4 |
| M6 | straps | 0.288, 5.4 |
| M7 | straps; over a brick table a pair at 4.0, since a table is narrower than 10.8 | 0.544, 10.8 |
| M8, M9 | mesh; the block's VDD and VSS pins are the M9 straps | 1.6, 21.6 |

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because
the default arrays break the cut spacing rules there. M8 and M9 have no resistance in the platform's RC file,
so `set_layer_rc` gives them 8.4e-3 and 8.9e-3 wherever parasitics are set. Signals are routed on M2 to M7.

## Scan

Every `DFFHQN` except the synchronizer stages (`u_reset_sync.u_*_sync`) and the divider's enable registers
(`u_clock_divider`) is replaced by the `SDFH` of the same drive, with SE on `scan_en`. The new instance keeps the
old name. After global placement, the scan flops are sorted by x and cut into eight strips of equal count, and
each chain climbs the west half of its strip and comes back down the east half, so both ends of chain i lie
near `scan_in[i]` and `scan_out[i]`. `SDFH` has only QN, so each chain inverts on every flop, which a shift
test allows for. When the flop count is not a multiple of eight, the first chains hold one flop more.

## Placement

Global placement is timing-driven with `constraints/func.sdc`, except that `scan_en` and `test_mode` are left
free, so that their port buffers and fanout trees are built by the same repair. Repair follows at the slow
corner, first `repair_design`, then `repair_timing -setup` with the case analysis restored. The report uses the
functional constraints as written, ideal clocks with the clock wire estimate on M5, 5 % derates and 28 ps of
setup uncertainty.

## Clock tree

The tree stage loads only the SS views, because the measured arrivals below decide where the divider's gate
and the macros hang, and a second loaded corner mixes its latency into the divided clock. The tree is SLVT,
built from `BUFx8` and `BUFx12f` with a `BUFx16f` root, its wires estimated on M5, and every clock gate becomes
`ICGx2` in SLVT. Those cells are read beside the mapped flavour and are barred from every repair, so the SLVT
share stays at the tree's few hundred cells.

| Step | What is done | Why |
| --- | --- | --- |
| macro pins off | the 20 macro clock pins are disconnected before the builder runs | it would balance them as a tree apart from the registers |
| builder | `clock_tree_synthesis` with leaf clusters of at most 12 sinks over 25 um, `-balance_levels` and no dummy loads | the gates are sinks of a gate tree that is balanced against the ungated registers' tree; wider clusters left a branch net of 62 x 77 um that the other trees were balanced up to, and a dummy load sat on the net of R3's slew miss |
| leaves | a tree buffer whose slowest clock pin is over 52 ps (placement parasitics, SS) becomes a `BUFx16f`, and a net still over it gets a copy of its driver for its farther half | the limit is 60 ps at TT |
| trunk | the root buffer is moved from the middle of the core to just under the `clk` pin | the port's driver then sees a short wire, and the root drives the trunk down the north row's middle gap |
| divider | the divider's gate is taken off the net that the builder chose and the delay chain ahead of it is removed; it is hung on the ungated net, nearest within 20 ps, whose arrival leaves the AXI4-Lite registers level with the core's mean | the builder put about 480 ps of delay buffers ahead of the gate |
| macros | each macro clock pin gets a `BUFx12f` of its own beside the pin, driven from the nearest ungated net whose arrival is within 25 ps of one buffer ahead of the core's mean | a pin hung straight on a leaf net was up to 100 um away and 200 ps late |

After the tree, `func.sdc` is read again with `clock_tree_built` set, so that the port budgets count from the
propagated tree, and setup is repaired at SS. Every stage loads its parasitics before it reads the SDC, because
the SDC picks the register that its port budgets count from by the arrivals it sees when it is read. Hold is
repaired in a session of its own with only the FF views, with 10 ps of margin over the Liberty's windows and
`scan_en` and `test_mode` left free. Most hold buffers sit at the banks' inputs, whose Liberty asks 50 ps of
hold.

## Routing

Signals and clocks are routed on M2 to M7, clocks from M4, and M8 and M9 carry only the supply mesh. The global
router's capacity is reduced by 0.5 on M2, 0.35 on M3, 0.25 on M4 and 0.2 above, because pin access on a crowded
M2 made the first detailed route slow. `groute.tcl` loads the SS views only, stops with an error and writes
`route_failed.odb` if the global route overflows after 50 congestion iterations, and then repairs slew and
capacitance with 15% margins (`repair_design`) and setup on the global route's parasitics. `groute_hold.tcl`
loads only the FF views, routes globally again and repairs hold with 15 ps of margin on those parasitics, since
in R3 hold repaired on placement parasitics lost up to 30 ps to routing. `route.tcl` routes in detail on the
guides that the second stage saved. The ASAP7 technology LEF has no antenna rules, so `repair_antennas` and
`check_antennas` find nothing. The detailed router runs at most 30 iterations with `FLOW_THREADS` threads and
writes its markers to `reports/route_drc.rpt`. Fill is `FILLER` and `FILLERxp5` of every flavour in the layout,
since the placer asks for fill of the SLVT implant beside SLVT cells, and no decap, because decap placed after
routing can sit against wires. Fill is placed after the ECO.

## Timing ECO

The ECO works on `routed.odb` in two stages, one corner a session, each reading a SPEF that a session of its
own extracted (`eco_extract.tcl`, platform RCX rules with the via resistance on the cut layers). Extraction
inside a repair session drops the router's patches from the database in memory, and the SDC is read after
the SPEF, since it picks the register that its port budgets count from by the arrivals it sees. On R3 the
ECO session's figures then equalled sign-off's exactly. `eco.tcl` runs at SS: `repair_design` where the
timer reports a slew miss, then setup, first by swapping the cells of the worst path to their SLVT twins
(up to 200 cells), then by sizing and buffering, then hold where it misses. `eco_hold.tcl` repairs hold at
FF where it misses. Clock nets and tree buffers are left as built. A swap to another Vt flavour keeps
footprint and pins and needs no routing. New and resized cells are placed with every other cell locked,
the nets whose pins changed lose their wires and guides and are routed globally alone, and the detailed
router runs. A net that stops it with DRT-1231 in pin access is routed again as well. That detailed route
works through the whole die (about half an hour and 27 GB on R5) and has not been shown to finish.
R5 needed 100 swaps and no routing. Fill (`fill.tcl`) follows on `eco_final.odb`.

The sizing and buffering path of these stages does not work in the installed OpenROAD. With the swaps left
out (`tests/eco/resize_probe.sh FLOW_BUILD`), `repair_timing` crashes at its first resize inside the global
router's incremental update (`runs/c5_routed_eco.rst`). A resize by `replace_cell` gets through, but its
route (`tests/eco/size_route_probe.tcl`, 12 cells and 29 nets) cleared every other net's guides, ran the
detailed router over the whole die and stopped twice with DRT-1231 on the SE pins of untouched scan flops.
Both probes stay as listed misses of this path: no make target runs them. New cells after routing go
through the hold ECO's stages below, which place them without `repair_timing`, keep the other nets' guides
and reroute the scan-enable nets.

## Hold ECO

`flow/eco/eco.mk` (`make hold-eco`) runs a hold ECO on the flow's `final.odb` in a build folder of its own
(`ECO_BUILD`, default `build/eco`), after the flow's chain and without changing it. It gives the SoC's flat
timing 6 ps of hold at FF, which the flow's own repair before routing does not keep through the detailed
route. Its scripts run with `FLOW_BUILD` set to that folder, so that the flow's `final.tcl`,
`final_timing.tcl` and `eco_extract.tcl` serve its `final.odb` as they are. Its layout is the hand-off.

| Stage | Script | Result |
| --- | --- | --- |
| copy of the flow's `final.odb` | `eco.mk` | `start.odb` |
| its extracted SPEF | `flow/scripts/eco_extract.tcl` | `start.spef` |
| delay cells at FF | `flow/eco/hold_cells.tcl` | `cells.odb`, `reports/eco_cells.txt` |
| setup check at SS, route | `flow/eco/route.tcl` | `final.odb`, `reports/eco_route.txt` |
| picture of the ECO's cells at lane 1's bank 2 | `flow/eco/picture.tcl` | `reports/eco_final.png` |
| DEF, netlist, abstract, GDS, picture; SS and FF timing and SPEF | `final.tcl`, `final_timing.tcl` | `final.gds`, `final_SS.spef`, `final_FF.spef` |
| timing before and after, both modes, FF, TT and SS | `flow/eco/timing.tcl`, `flow/eco/eco_table.py` | `reports/timing_*` |

`hold_cells.tcl` loads FF alone with the extracted parasitics, frees `scan_en` and `test_mode` so that the
shift paths from `scan_in` and along the chains are timed as well, and finds every endpoint whose hold slack is
under 11 ps: the 6 ps goal, 3.4 ps that the full route below cost some endpoints in R8, and 2 ps for the
estimated parasitics of the new nets. Each gets an RVT `BUFx2` between its net and its input pin, in the
free sites nearest the pin: runs of RVT fill cells within 6 um, of which those under the new cell are
deleted. No other cell moves, and `repair_timing` is not used, since its first resize crashes on this
database. The timing is estimated again and a second cell goes in series where one is not enough (up to
three); fill then closes the gaps under names of its own, and `check_placement` must pass. `route.tcl`
loads SS and keeps a cell only if the worst path through it meets setup. The nets on the kept cells lose
their wires and guides and are routed globally alone; then every net loses its wires, every guide stays,
fill is taken out, and `detailed_route` (as in `route.tcl`) routes the whole block from the guides, after
which fill goes back. With wires left in place the router runs its first three iterations in incremental
mode, and there it stopped twice with DRT-1231 on M2 pins of nets the ECO had not touched: first on a scan
flop's SE pin, then, with the scan-enable nets rerouted, on a D pin (`runs/c5_routed_eco.rst`,
`runs/r8_hold_eco.rst`). The stage fails on any marker left or any net without wires. In R8 it took
74 minutes and 30 GB at 8 threads, as long as 1.0's route, and 75 minutes in R9, the release run of 1.1
(`runs/r9_release.rst`).

The ECO's timing sessions read both modes' constraints. Shift mode holds SE at 1 on the scan flops and
leaves `test_mode` free, because the installed OpenSTA passes no edge through a clock gate whose enable or
test enable is held at 1 (`constraints/shift.sdc`).

## Functional ECO (release 1.2, outside the build)

The work counters were first added as a functional ECO on release 1.1's layout. The RTL now holds them, and
the flow lays them out with the rest, so `flow/counters`, `eco/counters` and
`signoff/rigaudon_vre-counters.toml` are no longer included by the Makefile or run by CI. They run at commit
6a10893, where `flow/counters/flow.mk` (`make counters-eco`) adds the counters to release 1.1's `final.odb` in
`build/counters`, after 1.1's chain and without changing it, and `make counters-src` first builds the patched
source tree from `eco/counters` (RTL, model and bench patches applied to a copy). The rest of this section
describes that commit.

| Stage | Script | Result |
| --- | --- | --- |
| synthesis of the patched RTL with 1.0's settings | `flow/config.mk` (ORFS) | `synth.v` |
| copy of 1.1's `final.odb` and its SPEF | `flow.mk` | `start.odb`, `start.spef` |
| patch, spares, clock, placement, scan, one session | `flow/counters/cells.tcl` | `cells.def`, `changed_nets.txt`, `reports/` |
| sizing and buffering of the ECO's own cells at SS | `flow/counters/size.tcl` | `size.def`, `reports/size.txt` |
| delay cells at the ECO's endpoints under 11 ps at FF | `flow/counters/hold.tcl` | `hold.def`, `reports/hold.txt` |
| route of the changed nets, every other wire held | `flow/counters/route.tcl` | `routed.def`, `reports/route.txt` |
| database from the DEF | `flow/counters/finish.tcl` | `routed.odb` |
| extraction | `flow/scripts/eco_extract.tcl` | `routed.spef` |
| SLVT twins of the ECO's own gates on paths that miss setup at SS | `flow/counters/vt.tcl` | `final.odb`, `reports/vt.txt` |
| DEF, netlist, abstract, GDS; SS and FF timing and SPEF | `final.tcl`, `final_timing.tcl` | `final.gds`, `final_SS.spef`, `final_FF.spef` |
| timing of 1.1 and 1.2, both modes, FF, TT and SS | `flow/counters/timing.tcl`, `timing_table.py` | `reports/timing_*` |

No tool computes a functional patch. `patch_cones.py` reads the patched synthesis and the start database's
instance names. Registers match by name, gates and nets do not. The new registers are those of the
synthesis that the database lacks (the 64 counter flops, `clear_counts` and the read-data bits 20 to 31
except 28, which release 1.0's synthesis had merged or tied), and the changed ones are the read data and the
two response codes, whose decode gains the counter addresses. Each one's fan-in cone is copied back to
register outputs, ports, macro outputs and constants, which the edit list names by the database's pins.
`patch.tcl` applies the edits, turns the new registers into scan flops and hands the new output ports to
their existing port buffers. `place.tcl` then sweeps the gates whose outputs reach nothing (149 in the
first run: the old read multiplexer and the ties of the read-data bits), and moves every new cell from the
mean of its pins into free sites with every start cell locked.

Every cell is created before any is removed, in one session. Cells created after others had been removed
came out with another master's pins (the DEF listed a scan flop's pins as A, B and Y), and `read_db` could
not read such a database back. The session therefore ends in `cells.def`, and the route reads that.

The clock follows the tree's leaf rule: at most 12 sinks within 25 um for each new gate or buffer. Each
counter's gate is cloned into three groups of 10 or 11 flops, and all three hang on one free-running net of
the `clk` tree, the nearest to the counter whose arrival keeps the flops level with the mean register
arrival (285.6 ps at SS), so that a counter's own loop sees no skew between its gates. Before the flops are
grouped, any counter flop more than 10 um from its counter's median place is moved there: in R10 attempt H
the lowest skip bit started beside the lanes' flags, 50 um from the rest, and its gate's 11 sinks saw 116 ps
of clock slew and arrived 72 ps after the other gates' flops. The 11 new read-data flops are port registers on
`axi_clk`, so they get a buffer of their own beside the read data's leaf buffer, on the same input net, and
arrive with the other read-data flops. `clear_counts` joins an `axi_clk` leaf that keeps 5 sinks.

The 76 new flops are put in one path, each next to the nearest of those left, and cut into one stretch a
chain, sized so that the eight chains end at 1,124 or 1,123 flops. Each stretch goes in after its chain's
flop nearest to the stretch, and a link longer than 20 um starts with a `BUFx4f` beside its driver. Each new
flop takes the scan enable net of its nearest chained flop, at most ten new loads a net. Inserted one by one
after the nearest flop of a chain that could still grow (attempts A to H), new flops went up to 152 um from
their neighbours. Each such link hung a long wire on a functional output, both the old flop's and the
counter flop's, and it took setup from a lane's multiplier path (-6.6 ps, from +152 ps) and from the
counters themselves. The spares are 48 groups on an 8 x 6 grid,
528 cells with their ties (about 1% of the block): two INVx2 and two BUFx2 for polarity and drive, NAND2,
NOR2, AOI21 and OAI21 for small logic changes, an XOR2 (the library has no MUX2) and a scan flop for a state
bit. Their inputs are tied low by the group's own tie cell, their outputs stay open, they are `dont_touch`
and named `spare_`, and they are on no chain and no clock. The scan checks count them apart by that prefix.

`size.tcl` reads `cells.def` at SS. It first swaps the 64 counter flops to `SDFHx3`, since each drives its
prefix tree, the read multiplexer and its own next state, and at x1 the output slew reached 482 ps on
attempt H's routed layout. It then makes every cell of release 1.1 and every new register, gate and spare
`dont_touch`, and lets `repair_timing` size the patch's gates with a setup margin of 80 ps, without
buffering (which stops on the first net with a `dont_touch` load) or buffer removal (which would remove cells
before others are created). The margin covers what the placed estimates miss: on attempt H the counters'
paths routed 70 to 100 ps worse than estimated, partly because the parasitics of 1.1's nets come from 1.1's
SPEF even where the ECO added a load.

The 11 new read-data flops hang on a buffer one level above their leaf, level with the other read-data
flops, while the read multiplexer's short paths from the AXI4-Lite registers reach them unbuffered: on the
placed ECO they missed hold at FF by up to 12.6 ps. `hold.tcl` gives the ECO's own endpoints (new cells and
the registers whose D changed) under 11 ps at FF a delay cell as release 1.1's hold ECO did, an RVT `BUFx2`
beside the pin, in series up to five, without `repair_timing`. The first run placed 20 (15 and then 5 in
series) at 15 endpoints of the read data, `clear_counts`' and two counter flops' scan inputs. Endpoints of
1.1's logic keep their routed hold (9.6 ps at FF or more) and are left alone.

`route.tcl` reads `hold.def` and routes only what the ECO changed, the way that `signoff help closing`
gives for holding other wires. Each held net's wire is copied as special wires (its path shapes and vias)
and detached, so the routers see it as fixed metal, and after the route each held net gets its own wire back
as it was. The first attempt held everything but the 852 changed nets and stopped at 43 markers after ten
iterations: shorts and end-of-line spacing between the new cells' pins and held M1 and M2 wires over or
beside them. The route now also takes the held nets with M1 or M2 metal within two M2 tracks (0.072 um) of a
new cell, 1,386 of them, so it routes 2,238 nets in all. Fill is taken out before and placed after, and
antenna repair runs while the held wires are still special. In R10 it reached 0 markers in 1,694 to 1,826 s
at 8 threads and about 21 GB: pin access for the whole block takes about five minutes, and each iteration
two to fourteen, since every worker loads the held metal (about 986,000 special shapes). That is half of
1.1's full reroute, but not the few minutes asked (`runs/r10_counters_eco.rst`). Attempt J routed 2,783
nets (1,174 changed, 1,609 released) to 0 markers in 2,725 s, and R11, from a clean checkout, routed them
to the same wires in 1,609 s. The router keeps corner spacing and
end-of-line rules against the held metal only in part: `signoff` found 441 such markers on attempt I's
layout, 438 of them between a rerouted and a held wire, where the router had reported none.
`route_clean.tcl` runs the router's own DRC check on the whole die (about 4.5 minutes) and routes the
rerouted net of every such marker again, with an obstruction over the marker and the rest held. It is not in
the make chain: both of its versions stopped on DRT-1231 at a pin of the ECO's own scan-enable net, whose
neighbours the first round had released (R10 attempts K and L).

`vt.tcl` closes what the route leaves of setup on the routed database: it swaps the patch's own gates on
the worst path at SS to their SLVT twins, which keep footprint and pins, until setup has 5 ps or no own
gate is left on the path. Attempt I went from -38.3 to +4.9 ps with 42 gates, J from -34.1 to +6.2 ps
with 33.

## Final views

`final.tcl` writes the DEF, the netlist and an abstract LEF from `final.odb`, and streams `final.gds` with the
platform's KLayout setup. The `.lyt` is generated into the build folder, because its LEF paths count from the
DEF's folder, and `GDS_ALLOW_EMPTY` is `fake.*` because neither macro has a GDS. KLayout returns success even
when it loses vias or cells, so the stage fails on any error or warning in its log other than the DEF's units.
`final_timing.tcl` runs once for SS and once for FF, each session with only that corner's Liberty and
parasitics extracted with the platform's RCX rules. It writes that corner's SPEF and `final.sdc`. The Liberty
models are written by `scripts/views.tcl` (`make views`), from constraints without the driving cell on
`clk`, which would be counted into every arc.

## Checks

`check_floorplan` holds `placed.odb` and the flow settings to the targets below, and `check_flow` fails on an
SDC object that matches nothing, an unconstrained endpoint or unclocked register (func mode), a macro that
overlaps another, lies off the site grid or outside the core, or a supply pin off the grid (`check_power_grid`).
In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the
registers behind the gates show as unclocked there, and only the other findings are judged.

| Target | Value |
| --- | --- |
| utilization (cells, taps and macros over the core, no fill) | 52 % +- 2.5 points |
| core aspect | 1.4 +- 0.02 |
| bank channels, middle gap, row width | 15 to 20 um, 8 to 12 um, 210 to 222 um |
| keep-out around each macro | no cell within 1 um |
| scan chains | 8, lengths within one flop, every scan flop in one chain, none on a synchronizer |
| layers | straps on M1, M2, M5 to M9; supply pins on M9; signal pins on M7 or below |

## Run record, placement

The RTL of P3 (0eccee7, 50,900 cells after synthesis, 62,200 placed with taps, scan and repair, 8,912 scan
flops in eight chains of 1,114) was run with four threads. Times are wall-clock, about 7 minutes in all.

| Stage | Time (s) | Peak memory (GB) |
| --- | --- | --- |
| synthesis | 113 | 0.3 |
| floorplan, macros, pins | 13 | 0.3 |
| power grid (most of it the connectivity check) | 88 | 1.3 |
| taps, scan swap | 7 | 0.3 |
| global placement and repair | 141 | 1.2 |
| scan stitching, detailed placement | 35 | 0.5 |
| report | 14 | 0.6 |

`check-flow` takes about 3 minutes and `check-faults` about 4.

Placed timing at SS, from `reports/placed_summary.txt`, as the RTL moved on:

| Run | Setup WNS (ps) | TNS (ps) |
| --- | --- | --- |
| first RTL, `repair_design` only | -469 | -381,725 |
| pipelined RTL, `repair_design` only | -112 | -633 |
| same, RVT and LVT (14 % LVT cells), `repair_design` only | -48 | -151 |
| P2 RTL (lane split), with `repair_timing -setup` | -44 | -119 |
| P3 RTL (0eccee7), with `repair_timing -setup` | -73 | -620 |

The first RTL failed by up to 470 ps on paths of 21 to 26 cells (multiplies in the ray setup's exit count, the
step unit's quotient and the SD position update). P3 fails on these, from `reports/worst_endpoints.txt`:

```
slack     depth  endpoint                                  startpoint
  -73.4   10     u_chunk_control.load_ready_register       result_ready
  -57.3   10     u_ray_setup.ready_register                result_ready
  -53.0   12     u_ray_setup.count[*]                      u_ray_setup.rounded_carry[*]
  -48.5   11     u_chunk_control.phase[*]                  result_ready
   -6.3   15     u_lane0.u_node_test.n1_skip_l3            u_lane0.ag_position[*]
```

`result_ready` arrives on the east edge after 420 ps of input delay and reaches registers that drive the west
edge through ten cells, so it was not registered at the block edge as the port rules ask. The last result's
acceptance was then registered in the result unit (fe4bb64, P4). Global placement ended at -70 ps, so detailed
placement costs little. Hold is not repaired before the clock tree, and all of this is with ideal clocks.

## Run record, clock tree and route (R1)

R1 ran the tree and route stages of 20b02ca on P4's database. The tree and routing stages described above
replaced them in later runs (`runs/README.rst`). The first tree was built with the builder's balancing on, as
the stock flow does. It hung a chain of 22 `BUFx12f` ahead of the divider's gate, and the AXI4-Lite registers
ended up 600 ps after the core ones:

```
  21.8  840.5 ^ delaybuf_75_clk/Y (BUFx12f_ASAP7_75t_R)
  28.6  869.1 ^ delaybuf_76_clk/Y (BUFx12f_ASAP7_75t_R)
  80.8  949.9 ^ u_clock_divider.u_axi_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
```

With `-no_insertion_delay` the chain is gone. The price is that the 189 ungated registers are clocked about
200 ps (SS) ahead of the gated ones, and the port inputs that end on them (`load_valid`, `setup_valid`,
`rst_n`) lead the setup misses. Removing only the divider's chain and keeping the rest of the balancing gave a
worse setup slack before repair (-224 ps against -201), so it was not taken. The same run with `BUFx16f` and a
`BUFx24` root, or with larger sink clusters, did not lower the latency.

| Stage (P4's netlist, 8 threads) | Setup WNS (ps) | TNS (ps) | Hold WNS (ps) | Cells | Time (s) |
| --- | --- | --- | --- | --- | --- |
| tree, before repair (SS and FF) | -201.2 | -8,622 | -251.9 (see below) | 53,755 | |
| tree and setup repair | -148.4 | -2,682 | | 53,918 | 128 |
| hold repair, FF alone | +117.2 (FF) | 0 | +9.2 | 59,665 | 80 |
| global route | -211.3 | -8,123 | -187.9 (two corners) | 59,665 | |
| global route, setup repaired | -176.7 | -3,904 | -187.9 (two corners) | 59,920 | |

Hold repair at FF found 2,767 endpoints below margin and inserted 5,747 buffers, most of them on scan inputs
(1,134 `SI` pins against 459 `D` pins and 45 macro inputs in a sample of the worst 1,700). The hold figures of
two-corner sessions carry the divided clock's corner mixing and are not repaired from.

| Clock figure | SS | FF |
| --- | --- | --- |
| `clk`, mean latency at the registers | 432 ps | 235 ps |
| `axi_clk`, mean latency at the registers | 460 ps | 301 ps (FF alone) |
| `clk`, latest register (`u_lane0.u_trilinear.t2_x_partial`) | 536 ps | |
| clock buffers | 1,672 | |

The global route had no overflow after four extra iterations, with 11.6 % of the M2 to M7 capacity in use (18 %
on M2, 17 % on M3) and 540,404 um of wire.

The detailed router (8 threads, about 27 GB) was stopped in its third pass, before it finished. Its iterations
up to the stop:

| Iteration | Markers after it | Time (min) |
| --- | --- | --- |
| 0 | 18,034 | 22 |
| 1 | 2,259 | 29 |
| 2 | about 1,400 at 90 % | 16, stopped |

Most markers after the first pass were on M2 (5,118 end-of-line keep-outs, 1,485 shorts), where the 5,747 hold
buffers crowd the pin access. Because the run was stopped, it has no final DRC count, fill, GDS or extracted
timing. R3 (`runs/r3_first_routed_signoff.rst`) is the first routed and streamed layout. In R1 `final.tcl` and
`final_timing.tcl` were run only on an unrouted database, which showed that the stream, the abstract, the
picture and the reports work, and that a DEF streamed with the LEFs at the
wrong place fails the stage. The overflow stop was seen to fail a global route whose capacity was cut to 3 %.


The hold ECO's hand-off targets: `make eco-built-views` builds its views in `build/eco/handoff`, `make
eco-views` copies the abstract and the Liberty views into `views/`, `make eco-checks` runs the project's
own checks on its layout and `make eco-signoff` runs `signoff/rigaudon_vre-eco.toml`. `flow/eco/signoff_table.py`
writes the before-and-after table from two `signoff run` folders.
