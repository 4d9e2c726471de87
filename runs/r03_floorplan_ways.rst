r03: floorplan legal at 6, 8 and 10 ways
========================================

Design review DR-8 asks for the floorplan to hold at every legal way count. The floorplan and placement
scripts ran on the RTL of commit bca3979 synthesized at ``WAYS`` = 6, 8 and 10, each on an outline
taken from its own synthesized area plus 25% for scan, hold buffers, taps, tree and repair, and its
macros, at 54%.

.. list-table::
   :header-rows: 1

   * - Ways
     - Macros
     - Core (um)
     - Band below the columns (um)
     - Picture
   * - 6
     - 14
     - 217.62 x 144.99
     - 17
     - ``r03_floorplan_ways6.png``
   * - 8
     - 18
     - 245.70 x 163.89
     - 36
     - ``r03_floorplan_ways8.png``
   * - 10
     - 22
     - 274.59 x 183.06
     - 55
     - ``r03_floorplan_ways10.png``

At each setting the floorplan check of the flow passed: every macro inside the core, on the grid and
overlapping nothing, every supply pin on the grid, and global route found an access to every pin. At 10
ways the macro row is 263.6 um wide and leaves 5.5 um at each side of the core. The band is 17 um at 6
ways, too low for the 42 um CLOCK macro, which is why that macro stands in the macro row.

Only the 10-way setting went on to routing. The 6- and 8-way outlines were not routed, so their
congestion is not known.
