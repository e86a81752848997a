Run 09: detailed routing of run 08
==================================

Run 09 takes run 08's global route (the frozen RTL at ``baa37ef``, run 07's placement, the chains ordered by clock gate, run 08's tree) into detailed routing with ``flow/route.tcl`` of commit ``414f9aa``, whose router passes are bounded at 30 so that the stage always writes its database. It runs on 8 threads.

Router
------

The router's own lines (``build/run09/logs/route.log``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
     - Run 07, same pass
   * - pin access
     - 7
     - not counted
     - 12 min
   * - 0
     - 72
     - 27,738
     - 72 min, 27,960
   * - 1
     - 105
     - 4,898
     - 95 min, 5,034
   * - 2
     - about 60
     - 3,777
     - not reached
   * - 3
     - not timed
     - 517
     - not reached
   * - 4
     - not timed
     - 105
     - not reached
   * - 5
     - not timed
     - 72
     - not reached

Peak memory 33.8 GB. The seventh pass (6) was under way when this record was written, and the session's end stops it; the stage's database is written only when the router ends. The first pass breaks down as in run 07: most markers are on M2 (7,245 end-of-line keep-outs, 4,812 rechecks, 2,392 shorts) and M3 (1,688 spacing, 3,131 rechecks).

Run 09 has a third of run 07's hold buffers (4,609 against 13,909) and 9,300 fewer cells, yet its router took as long and left as many markers. The hold buffers on shift paths are therefore not what slows it. A density map of run 08's global route in 10 um bins (``scripts/density_map.py``: cell area over bin area, macros left out) shows where the cells crowd:

.. list-table::
   :header-rows: 1

   * - Bin (core x, y in um)
     - Density
     - Largest occupants
   * - 90 to 100, 80 to 100
     - 89 to 91%
     - hold buffers (28 to 29% of the cell area), the first correlation column
   * - 50 to 90, 30 to 50
     - 80 to 89%
     - synthesized logic without a module name, the reference delay buffer's entries, the tree's load and delay cells
   * - 110 to 120, 150 to 160
     - 80%
     - the feedback decimator's second stage

against about 50 to 65% in most bins and large empty areas along the east edge and in the north-west and south-west. The bins at x 90 to 100 um lie in the channel between two SRAMs, and over a quarter of their cell area is hold buffers. The next placement should spread these bins (padding or a lower target density there, room at the SRAM pin edges) rather than rely on the router.

Run 10: one site of padding (trial)
-----------------------------------

A trial from run 09's power grid through global route, with the flow of commit ``8afde76`` changed only by ``set_placement_padding -global -left 1 -right 1`` in every stage that places cells, on 4 threads in a copy outside the repository; the change is not in the repository. At detailed placement its densest bins equal run 07's (64% at most in both), so the crowding comes from what the tree, its delay and load cells and hold repair add later. After global route its densest bins are 74 to 86% (against 80 to 91%), core_clk setup -1.0 ps at 6 endpoints and hold +1.7 ps at the fast corner (estimated parasitics). Padding alone therefore eases the crowding only a little; room for hold buffers in the channel between the SRAMs and fewer delay and load cells in the tree address the rest. Run 10 was not detail-routed.
