# Rigaudon-VRE physical flow

The block is synthesized flat by ORFS and then placed by our own OpenROAD stages, one session a stage,
each of which saves an `.odb` in the build folder so that a run restarts from the stage that changed.
Everything is in ASAP7 at the slow corner (SS, RVT first) unless a table says otherwise.

## Running it

The top Makefile includes `flow/flow.mk`. Its variables are `FLOW_BUILD` (build folder, default `build/flow`),
`FLOW_THREADS` (threads for yosys and openroad, default 4) and `FLOW_VT` (Vt flavours, primary first, default
`RVT`).

| Target | Result |
| --- | --- |
| `synth` | `build/flow/synth.v`, the mapped netlist, and `reports/synth_stat.txt` |
| `synth-stat` | a separate hierarchical synthesis, counted by module in `reports/synth_cells_by_module.txt` |
| `floorplan` | `2_1_floorplan.odb` to `2_5_taps.odb` |
| `place` | `3_1_scan_swap.odb` to `placed.odb`, and the timing reports |
| `check-floorplan` | `scripts/check_floorplan.tcl` on `placed.odb` |
| `check-flow` | `flow/scripts/check_flow.tcl` on `placed.odb`, once for each mode |
| `check-faults` | spoilt copies of `placed.odb` in `faults/`, each of which one of the two checks must reject |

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

Each stage logs to `logs/STAGE.log`, and `logs/times.txt` collects the time and peak memory of each.

## Synthesis

ORFS reads the RTL (`rtl/*.sv`) with the slang frontend, which drops the assertions, and maps at the WC corner.
The macros are black boxes with the platform's LEF and Liberty views. The stock adder map is off and
`SYNTH_ARGS` is `-noabc`, because the full-adder map gives slow arithmetic at this size. `DFFHQx4` goes into
`DONT_USE_CELLS` on make's command line (the platform overwrites the variable in its own file), so that every
flop maps to `DFFHQNx1`, which has a scan twin.

## Floorplan

The core is sized from the synthesized area at 52 % utilization and a 1.4:1 aspect. For the current RTL:

| Quantity | Value |
| --- | --- |
| standard cells after synthesis | 6,822 um2 |
| macros (16 banks of 16.72 x 84, 2 tables of 8.36 x 28) | 22,940 um2 |
| core area, (6,822 + 22,940) / 0.52 | 57,235 um2 |
| width, sqrt(1.4 x 57,235), on the 0.054 um site grid | 283.07 um |
| height, 202.19 rounded to a 2.16 um step | 203.04 um (aspect 1.394) |
| margin from die to core on every side | 2.16 um |

The height is kept to whole 2.16 um steps. A bank in the north row is flush with the top edge, and its M4 pins
then sit on the M4 track grid (0.048 um) while the rows still end on the core edge (0.27 um). The outline can
be fixed with `FLOW_CORE_SIZE="W H"`.

Scan flops and repair buffers grow the cell area after the core is sized, so the placed utilization comes out
about two points above the target (53.7 % on the current RTL).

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

## Run record

The current RTL (50,900 cells after synthesis, 62,200 placed with taps, scan and repair, 8,912 scan flops in
eight chains of 1,114) was run with four threads. Times are wall-clock, about 7 minutes in all.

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
| next RTL, with `repair_timing -setup` | -44 | -119 |
| current RTL, with `repair_timing -setup` | -73 | -620 |

The first RTL failed by up to 470 ps on paths of 21 to 26 cells (multiplies in the ray setup's exit count, the
step unit's quotient and the SD position update). The current one fails on these, from
`reports/worst_endpoints.txt`:

```
slack     depth  endpoint                                  startpoint
  -73.4   10     u_chunk_control.load_ready_register       result_ready
  -57.3   10     u_ray_setup.ready_register                result_ready
  -53.0   12     u_ray_setup.count[*]                      u_ray_setup.rounded_carry[*]
  -48.5   11     u_chunk_control.phase[*]                  result_ready
   -6.3   15     u_lane0.u_node_test.n1_skip_l3            u_lane0.ag_position[*]
```

`result_ready` arrives on the east edge after 420 ps of input delay and reaches registers that drive the west
edge through ten cells, so it is not registered at the block edge as the port rules ask. Global placement
ended at -70 ps, so detailed placement costs little. Hold is not repaired before the clock tree, and all of
this is with ideal clocks.
