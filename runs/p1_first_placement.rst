======================================
P1 to P3: first placements at 0.938 ns
======================================

The first full-size netlist was taken through global placement on the
designed floorplan (banks flush with the north and south edges in facing
pairs, 52% and 1.4:1 from the synthesized area).  Slack is at SS with 5%
OCV, 10% on the macros and 28 ps of uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - CONTEXTS
     - Synthesized cells
     - WNS (ps)
     - TNS (ps)
   * - P1
     - 44e30e7 with early ray setup edits
     - 16
     - 53,049
     - -428.6
     - -117,966
   * - P2
     - lane split, before 0eccee7
     - 16
     - 54,934
     - -44.1
     - -119
   * - P3
     - 0eccee7
     - 12
     - 50,905
     - -73.4
     - -620

P1's worst endpoints, from the flow's endpoint summary::

     slack  depth  endpoint                              startpoint
    -428.6  15     u_ray_setup.ready_register            setup_valid
    -394.5  24     u_ray_setup.offset4[*]                u_ray_setup.least3[*]
    -366.6  23     u_lane1.u_step_unit.n2_quotient[*]    u_lane1.u_step_unit.n1_high_select[*]
    -302.8  22     u_lane1.b4_position[*]                u_lane1.u_step_unit.sd_count_digits[*]
    -258.9  23     u_lane1.ag_position[*]                u_lane1.u_context_file.ready[*]

Three kinds of path were long.  The ray setup unit multiplied in one cycle
and decided ``setup_ready`` from the port's valid in the same cycle.  In the
lane, the step unit's quotient, the context pick and read, and the next
position after a skip each had 22 to 24 levels.  We moved the ray setup
multiply into carry-save trees over several cycles, split the pick and the
read into IS1 and IS2, and wrote the position one cycle after the skip
decision with a forward to IS2 (see the specification's lane table).  Bank
access stayed at five edges.

P2 was within 5% of the period.  Setting CONTEXTS to 12 for size (P3)
exposed paths from ``result_ready``, which enters at the east edge and
reached the chunk control and ray setup at the west edge through ten
cells::

     -73.4  10  u_chunk_control.load_ready_register   result_ready
     -57.3  10  u_ray_setup.ready_register            result_ready
     -53.0  12  u_ray_setup.count[*]                  u_ray_setup.rounded_carry[*]

The last result's acceptance is now registered in the result unit before it
ends the drain (fe4bb64), at the cost of one cycle before the next load.

CONTEXTS was chosen from the first synthesis.  Each context costs about
415 cells a lane, so the range 12 to 24 spans about 50,900 to 60,900
synthesized cells, and 12 is the value nearest the planned 48,000 placed
cells.  The design is larger than planned mainly because a lane came out
at about 22,000 cells against the rough split's 16,500 (context file 6,600,
step unit 3,700, trilinear 3,700).  Nothing was cut to reach the size.
