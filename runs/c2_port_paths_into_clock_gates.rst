==============================
Port paths into clock gates
==============================

Cause
=====

R3's only setup miss at SS was ``load_valid`` into the enable of
``u_chunk_control.u_copy_gate`` (-26.7 ps, 2 endpoints).  A clock gate's
enable is checked at the gate's own clock pin, about 100 ps ahead of the
mean register arrival that the port budgets count from, so a port path
into a gate high in the tree loses that much.  All port paths that end on
a clock gate's enable were listed from R3's final database with sign-off's
SS SPEF:

.. list-table::
   :header-rows: 1

   * - Gate
     - Slack at SS (ps)
   * - ``u_chunk_control.u_copy_gate``
     - -26.7
   * - ``u_loader.u_beat_gate``
     - +14.7
   * - ``u_chunk_control.u_tail_gate``
     - +96.1
   * - ``u_chunk_control.u_beat_gate``
     - +124.6
   * - ``u_ray_setup.u_port_gate``
     - +146.3
   * - ``u_result.u_output_gate``, ``u_result.u_skid_gate``
     - +161.1, +176.6
   * - AXI4-Lite gates (``u_axi_slave``, ``u_registers``)
     - +464 or more

Fix
===

With this report as the reason for a change after the RTL freeze
(cf3c9b9), ``load_valid`` no longer reaches a gate's enable.  The copy
gate opens on ``copy_armed`` and the loader's beat gate on ``load_ready``,
both from registers.  The copy follows the registers while it is armed,
which nothing reads in the load phase, and stops at the first beat as
before.  The beat register takes the port whenever it is ready, and
``beat_valid`` still marks the beats.  The cycles at the ports are the
same: sign-off's bench check passed at cf3c9b9, and bench, coverage and
mutants passed again in ``make test`` on a clean clone of e8a8c21 and in
R5's sign-off run.  The cost is clock activity: the copy's 96 registers are clocked in every cycle
of the wait for the first beat, and the beat register's 139 in every
ready cycle without a beat.  The other port paths into gates keep at least
96 ps and were left as they are.  The earlier route, an ECO that delays
the gate's clock, was dropped.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5, routed, before the ECO
   * - setup WNS at SS, sign-off
     - -26.7 ps, 2 endpoints (``load_valid``)
     - -21.1 ps, 8 endpoints, none from a port
   * - worst port path at SS
     - -26.7 ps
     - met (no port path among the misses)
   * - port-register skew, sign-off
     - 27.5 ps
     - 25.8 ps

R5's remaining setup misses are inside lane 1's step unit and trilinear
stages and ``u_ray_setup.ray_valid0`` to a context gate, which the ECO
repairs (``runs/c5_routed_eco.rst``).
