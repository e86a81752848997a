Runs
====

One row a run of the flow. WNS and TNS are core_clk setup at the slow corner with derates and uncertainty, with placement parasitics and ideal clocks. Run 05 is on the run 01 netlist and gives its slack after the clock tree and global route, with estimated parasitics. No run has reached detailed routing, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
     - Record
   * - 01
     - ``168a680``
     - detailed placement
     - -83.0
     - -785.6
     - not run
     - not run
     - not run
     - 10,409 at floorplan
     - 65,874
     - ``01_first_placement.rst``
   * - 02
     - ``5560d18``
     - detailed placement
     - -91.6
     - -2,328.8
     - not run
     - not run
     - not run
     - 9,778 at floorplan
     - 61,177
     - ``02_one_column.rst``
   * - 03
     - ``60e8518``
     - detailed placement (repair at placement stopped)
     - -236.5
     - -12,864.6
     - not run
     - not run
     - not run
     - 9,778 at floorplan
     - 61,653
     - ``03_divider_and_placement_repair.rst``
   * - 04
     - ``60e8518`` with ABC at 500 ps
     - detailed placement
     - -236.5
     - -12,864.6
     - not run
     - not run
     - not run
     - 9,778 at floorplan
     - 61,653
     - ``04_abc_target.rst``
   * - 05
     - ``9b217b0`` on the run 01 placement
     - global route
     - -33.3
     - -288.8
     - -2.6 (fast)
     - 0
     - not run
     - +3.3% for hold buffers
     - 65,874 before the tree
     - ``05_back_end_on_run01.rst``
