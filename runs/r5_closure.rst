=====================================
R5: closure of every sign-off miss
=====================================

R5 is the layout of RTL cf3c9b9 (load_valid off the clock gates'
enables) with the stages of the closure commits.  It started as
``make FLOW_THREADS=8`` on a fresh clone of fd6cb9d and went on in the
same build folder after each fix was pulled, so that make redid only the
stages whose sources had changed:

.. list-table::
   :header-rows: 1

   * - Commit pulled
     - Stages redone
     - Why
   * - fd6cb9d
     - synthesis to ``cts.odb``
     - first run of the new stages
   * - c7c9967
     - tree onwards
     - no dummy loads
   * - a2f6402
     - floorplan onwards (settings changed)
     - leaf clusters of 12 over 25 um and leaf splits
   * - f05654a
     - detailed route (77 min, 27.3 GB)
     - none changed; routed once R4's router had finished
   * - 13eb432 to 19915cf
     - ECO at SS, twice, both stopped
     - first DRT-1231 in pin access, then the kernel's out-of-memory
       killer in the detailed route (``c5_routed_eco.rst``)
   * - 6ebdf20 to 6bc2f48
     - ECO, fill, views, ``signoff run``, own checks
     - Vt swaps ahead of sizing; repairs only on reported misses

Every stage of the build folder matches the content of 6bc2f48, and no
later commit changes a stage's sources, so ``make`` at the final commit
finds the folder up to date.  R6, one ``make signoff`` from a clean
checkout of e56ab41, rebuilt this layout bit for bit
(``r6_clean_checkout.rst``).

.. image:: r5_final.png

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Tree (SS, placement parasitics)
     - 0.0
     - -42.3
     - ``clk`` mean 295.4 ps, latest 361.2 ps; worst clock pin 48.6 ps
   * - Hold at FF (placement parasitics)
     - +177.4 (FF)
     - +9.5
     - 2,990 hold buffers
   * - Global route, after slew and setup repair (SS)
     - -18.9
     - +21.1
     - 47 slew misses repaired with 101 buffers; no overflow
   * - Global route, after hold repair (FF)
     - +181.4 (FF)
     - +13.6
     - 794 hold buffers
   * - Routed, extracted (ECO session, SS / FF)
     - -21.1 / +199.5
     - +28.5 / +1.4
     - 0 router markers; 8 setup endpoints inside lane 1's step unit
       and trilinear stages
   * - After the ECO (SS)
     - +8.4
     - +28.5
     - 100 cells swapped to SLVT, no wire changed

Sign-off
========

The first ``signoff run`` of ``make signoff`` failed only on the stale
rows of ``signoff/pending``, because every row named a miss that R5 no longer
had.
With the rows removed, the recorded run (``signoff run
signoff/rigaudon_vre.toml -D flow=build/flow --record``) gave::

    SIGNOFF PASS rigaudon_vre: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - setup WNS at SS
     - -26.7 ps
     - +8.4 ps
   * - hold WNS at FF / TT / SS
     - -18.6 / -1.5 / +16.7 ps
     - +1.4 / +18.4 / +28.5 ps
   * - clock-pin slew at TT
     - 68.8 ps
     - 46.6 ps
   * - signal pins over 320 ps at SS
     - 62
     - 0
   * - port-register skew
     - 27.5 ps
     - 25.8 ps
   * - static IR drop
     - 1.89%
     - 1.50% (10.5 mV)
   * - power at TT, workload activity
     - 85.4 mW
     - 84.7 mW
   * - cell area
     - 8,400 um2
     - 8,423 um2
   * - gate simulation from random starts
     - fails one start of three
     - passes

The ten worst endpoints of sign-off's SS setup and FF hold timing in
``func`` mode, from its ``sta.tsv`` (``awk -F'\t' '$1=="slack" && $2=="max"'``,
sorted by slack, in ps, with endpoint and startpoint)::

    setup, SS
       8.4  u_lane0.u_step_unit.n1_sum[42]/D <- u_lane0.ag_position[26]/QN
       9.8  u_lane0.u_step_unit.n1_sum[18]/D <- u_lane0.u_direction.positive[0]/QN
      10.1  u_ray_setup.in_flight[0]/D <- setup_valid
      10.9  u_lane0.b5_low_position[6]/D <- u_lane0.u_step_unit.up_count_digits[5]/QN
      13.3  u_lane1.u_step_unit.n1_sum[14]/D <- u_lane1.ag_position[0]/QN
      13.3  u_lane1.u_step_unit.n1_sum[42]/D <- u_lane1.ag_position[25]/QN
      13.6  u_lane1.u_context_file.g_context[0].position_value[15]/D <- u_lane1.b5_position_carry[0]/QN
      13.7  u_lane0.b5_low_position[7]/D <- u_lane0.u_step_unit.up_count_digits[5]/QN
      16.3  u_lane0.u_step_unit.n1_sum[19]/D <- u_lane0.u_direction.positive[0]/QN
      17.0  u_lane0.u_step_unit.n1_sum[41]/D <- u_lane0.ag_position[26]/QN

    hold, FF
       1.4  u_lane0.b5_weight[10]/SI <- u_lane0.u_trilinear.weight_z[8]/QN
       2.0  u_lane1.u_bank2.u_ram/wd_in[3] <- u_lane1.load_data[3]/QN
       2.1  u_lane0.b5_position_carry[12]/SI <- u_lane0.u_trilinear.sideband[8]/QN
       3.1  u_lane1.u_bank2.u_ram/wd_in[25] <- u_lane1.load_data[25]/QN
       3.3  u_lane1.u_bank2.u_ram/wd_in[27] <- u_lane1.load_data[27]/QN
       3.3  u_lane1.u_bank2.u_ram/wd_in[45] <- u_lane1.load_data[45]/QN
       3.5  u_lane1.u_bank2.u_ram/wd_in[100] <- u_lane1.load_data[100]/QN
       4.0  u_lane1.u_bank2.u_ram/wd_in[24] <- u_lane1.load_data[24]/QN
       4.2  u_lane1.u_bank2.u_ram/wd_in[55] <- u_lane1.load_data[55]/QN
       4.3  u_lane1.u_bank2.u_ram/wd_in[78] <- u_lane1.load_data[78]/QN

Register names are shortened by their ``$_DFF_P_`` suffix.  Hold at FF
keeps less than 5 ps at 13 endpoints (scan inputs and bank write data).
That leaves little for the SoC's flat timing, where ``signoff help
closing`` reports 4 to 6 ps lost inside a block.

The project's own checks ran on the final database in the same ``make
signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 3.43%, pass
   * - outline and aspect
     - pass
   * - utilization
     - 51.8% (55.1% routed), pass
   * - ``clk`` insertion at SS
     - latest 348.6 ps, mean 308.5 ps
   * - ``axi_clk`` insertion at SS
     - latest 357.3 ps
   * - bank access
     - worst stage +90.3 ps
   * - target check faults
     - each caught
   * - four-state run and its fault
     - pass
   * - bank table
     - pass, all 16 banks, farthest ``u_lane1.u_bank0.u_ram``
   * - views' faults
     - caught
   * - scan shift
     - passes through all eight chains

The bank table's uncertainty fault at first passed on R5, because its
300 ps replaced the SDC's 28 ps and took away less than the worst bank
stage's 286 ps margin.  With a whole period of uncertainty (e315069) it
was run again on R5 and caught.

Left open
=========

These items stand at release and are not sign-off misses:

* ``clk`` insertion keeps only 1.4 ps against the 350 ps target at SS
  (``c3_clock_pin_slew.rst``).
* Hold at FF keeps less than 5 ps at 13 endpoints (above).
* The ECO's detailed route of new cells has not been shown to finish.
  R5's ECO needed only Vt swaps (``c5_routed_eco.rst``).
* Mutants 98 and 99 survive sign-off's mutant check, and the memory watch
  outside sign-off catches both (``mutants.rst``).
* R4's rtl mismatch on its own synthesis was not pursued
  (``r4_clean_checkout.rst``).
