Probe views-corners-1: the top's clock insertion delay across corners
=====================================================================

The view check of ``make views`` (run rel1-views) failed on one of the top's
193 delays: the timing view gives ``tck`` a rising ``max_clock_tree_path``
of 5.165 ns at the slow corner, 3.232 ns at the typical corner and 3.257 ns
at the fast corner, where the check asks for each delay to fall from slow to
typical to fast. The probe asked whether the netlist itself is slower at the
fast corner on some clock path, or whether the figure is not what the check
takes it for.

What was run
------------

On the layout of record and the parasitics of rel1-views, one OpenROAD
session a corner (typical and fast), each set up as the view writer sets up
its own session (``scripts/views/timing_model.tcl``: the corner's Liberty
only, the constraints without driving cells, the corner's SPEF, propagated
clocks, no source latency), then:

.. code-block:: tcl

   report_clock_latency -clock tck -include_internal_latency
   foreach p [all_registers -clock_pins -clock tck] {
     puts "[get_full_name $p] [get_property $p arrival_max_rise] [get_property $p arrival_min_rise]"
   }

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Typical
     - Fast
   * - Register clock pins on ``tck``
     - 4,690
     - 4,690
   * - Pins whose late arrival is later at fast than at typical
     - 0
     - 0
   * - Earliest clock pin, rising edge (``report_clock_latency``)
     - 3.08 ns
     - 2.04 ns
   * - View's rising ``min_clock_tree_path``
     - 3.244 ns
     - not read
   * - View's rising ``max_clock_tree_path``
     - 3.232 ns
     - 3.257 ns

Every clock pin on ``tck`` is clocked earlier at the fast corner than at the
typical one, so no clock path of the netlist is slower at the fast corner.
The view writer's clock tree figures are not bounds over the clock's sinks:
at the typical corner its ``min_clock_tree_path`` (3.244 ns) is larger than
its ``max_clock_tree_path`` (3.232 ns), and both lie near the earliest
sink (3.08 ns), not the latest. The check reads a figure that the writer
does not define as the check assumes, so it stays as it is, fails, and is
listed in the pending list with this cause.

On the layout of run rel2 the same check passed (rel2-views): the top's
views give ``tck`` an insertion delay of 5.142, 3.222 and 2.174 ns at the
slow, typical and fast corners, and all 193 delays fall. The cause above
still stands, so a later layout may trip the check again.
