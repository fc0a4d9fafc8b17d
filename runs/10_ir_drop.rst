Static IR drop on VDD, VDD_SW and VSS
=====================================

The drop was measured by the ``ir`` check of the whole sign-off run on the
layout of commit ``6e92504`` (``09_signoff_record.rst``). The currents come
from the storm workload of the testbench (``+test=workload``, the window from
``storm_start_ns`` to ``storm_end_ns`` that the bench prints). The sign-off
simulates that run on the final netlist, counts each net's toggles in the
window, and sets them as the activity of its power analysis at TT. Each SRAM draws the 2.15 mW of its timing view with its
clock running, plus the top-ups of ``[power]`` in ``signoff/gourami_hts.toml``,
which bring each macro to 3.0 mW (256x64) or 2.0 mW (the others) at the share
of storm cycles in which it is accessed. Each rail is fed at five points on
each of its bump landing pads on M9, as the floorplan places them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power
     - Worst drop
     - Limit
     - Floorplan estimate
     - Worst point
   * - VDD
     - 0.93 mW
     - 3.08 mV, 0.44%
     - 2.4%
     - 0.82%
     - (9.4, 4.0) um, the ``reg_clk`` tree leaf ``u_aon/clkbuf_leaf_1_reg_clk``
       at the strip's south end
   * - VDD_SW
     - 54.6 mW
     - 8.20 mV, 1.17%
     - 2.4%
     - 1.66%
     - (262.6, 87.9) um, descriptor SRAM ``u_core/u_desc.u_bank_3`` at the east
       edge
   * - VSS
     - 55.5 mW
     - 8.50 mV, 1.21%
     - 2.4%
     - 1.75%
     - (262.6, 44.5) um, descriptor SRAM ``u_core/u_desc.u_bank_1`` at the east
       edge

The sign-off takes the drop against 0.7 V, its supply for the TT power
analysis; the floorplan's estimate (``make ir`` in CI) takes it against the
specification's 0.63 V and spreads an assumed 0.002 mW/um2 over the logic with
26 mW in the SRAMs. The estimate is 0.4 to 0.5 points above the measured drop
on both switched rails, because its current density is uniform where the
measured one is highest in the east, between bumps, under the descriptor
SRAMs. Every rail stays under the 2.4% that is the specification's 3% at 1.25
times the peak.

The pictures are drawn by ``make ir-maps`` from the run's voltage reports,
half a micron to a pixel, dark blue for no drop and red for 2.4%:
``doc/images/ir_VDD.png``, ``doc/images/ir_VDD_SW.png`` and
``doc/images/ir_VSS.png``.

.. image:: ../doc/images/ir_VDD_SW.png
   :width: 545

Not checked: dynamic drop, and the drop with VDD_SW ramping up.
