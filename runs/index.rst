Runs
====

Each row is one run of the flow. Slack is at SS with 5% OCV and ideal clocks
until the clock tree exists; hold is read at the same corner. Area is the
design area that OpenROAD reports (standard cells and macros). A record of
each run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, NUM_CMDS 16, 24 and 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 24,338 / 25,888 / 22,927
     - synth_num_cmds.rst
   * - NUM_CMDS 16, first full placement
     - detailed placement
     - -2.9
     - -33.3
     - 13.5
     - not run
     - not run
     - 24,188 (synthesis)
     - synth_num_cmds.rst
   * - NUM_CMDS 8, release configuration
     - global route (congestion)
     - 11.1
     - 0
     - 13.8
     - 0
     - not run
     - 24,772
     - place/record.rst
   * - NUM_CMDS 8, clock trees (before routing)
     - clock tree with setup and hold repair
     - +1.8 (SS), +166.3 (FF)
     - 0
     - +7.8 (SS), +4.7 (FF)
     - not run
     - not run
     - 10,701 standard cells
     - cts/record.rst
   * - NUM_CMDS 8, stand-in stock tree
     - detailed route, stopped at 60% of the first pass
     - -315 (SS, global route)
     - -23,100
     - -43.5 (FF, global route)
     - 0
     - 17,662 markers at 60%
     - 26,465
     - route/record.rst
   * - NUM_CMDS 8, balanced tree
     - global route, stopped in the incremental route after hold repair
     - +0.4 (SS)
     - 0
     - +5.0 after 2,577 hold buffers
     - 5, then 0
     - not run
     - 
     - route/record.rst
   * - First full pass, old RTL
     - detailed route, stopped after 19 passes at 137 to 168 markers
     - +0.4 (SS, global route)
     - 0
     - +3.3 (FF, global route)
     - 0
     - 137 to 168 router markers
     - 25,643
     - route/record.rst
   * - Second full pass, frozen RTL, ``be_`` pins between the banks
     - tree stage
     - +5.5 (SS), +188.5 (FF)
     - 0
     - +14.1 (SS), +5.0 (FF)
     - 0 (placement congestion map)
     - not run
     - 10,719 standard cells
     - cts/record.rst
   * - Second full pass
     - global route
     - +3.8
     - 0
     - +5.2
     - 0
     - not run
     - 25,728
     - route/record.rst
   * - Second full pass
     - detailed route (30 passes) and route ECO
     - 
     - 
     - 
     - 0
     - 1 router marker, 0 after the ECO
     - 25,728
     - route/record.rst
   * - Second full pass, first full sign-off
     - final database, GDS, ``make signoff``
     - -4.2 (SS, extracted)
     - -7.0
     - -8.4 (SS), -3.5 (FF)
     - 0
     - M6.W.3 and M7.W.3, 2 each in sampled windows
     - 25,728
     - signoff/record.rst
   * - Closure pass, fixed outline (265.734 x 189.810 um)
     - clock trees with setup and hold repair
     - +1.9 (SS), +185.4 (FF)
     - 0
     - +5.9 (SS), +4.7 (FF)
     - not run
     - not run
     - 10,865 standard cells
     - closure/record.rst
   * - Closure pass
     - global route
     - +1.1
     - 0
     - +0.1
     - 0 (19.0% use)
     - not run
     - 25,989
     - closure/record.rst
   * - Closure pass
     - detailed route (10 passes), route ECO
     - 
     - 
     - 
     - 0
     - 0 router markers
     - 25,989
     - closure/record.rst
   * - Closure pass
     - clock trim, two rounds (332 delay cells)
     - 
     - 
     - 
     - 0
     - 0 router markers
     - 
     - closure/record.rst
   * - Closure pass
     - timing ECO (384 cells), extracted
     - +5.0 (SS), +177.2 (FF)
     - 0
     - +4.9 (SS), +3.9 (FF)
     - 0
     - 0 router markers
     - 26,040
     - closure/record.rst
   * - Closure pass, first build, sign-off
     - final database, GDS, ``make signoff``
     - +5.0 (SS, extracted)
     - 0
     - +5.9 (SS), +7.6 (TT), +3.9 (FF)
     - 0
     - none in the sampled windows
     - 26,040
     - closure/record.rst
   * - Closure pass, second build
     - clock trim, two rounds (332 delay cells, 4 gates slowed in place)
     - 
     - 
     - 
     - 0
     - 0 router markers
     - 
     - closure/record.rst
   * - Closure pass, second build
     - timing ECO, two rounds (391 cells), extracted
     - +5.0 (SS), +177.2 (FF)
     - 0
     - +4.9 (SS), +3.8 (FF)
     - 0
     - 0 router markers
     - 26,040
     - closure/record.rst
   * - Closure pass, second build, sign-off
     - final database before the route repair, ``make signoff --release``
     - +5.0 (SS), +116.9 (TT), +174.9 (FF)
     - 0
     - +7.6 (SS), +7.6 (TT), +3.8 (FF)
     - 0
     - one open clock net, one M6 spacing pair
     - 26,040
     - closure/record.rst
   * - Closure pass, second build, route repair
     - two listed nets routed again from fresh guides
     - +5.0 (SS)
     - 0
     - +3.8 (FF)
     - 0
     - LVS passes; one M6 spacing pair left
     - 26,040
     - closure/record.rst
   * - Closure pass, second build, route repair with its own spacing rule
     - listed nets routed again with 72 nm spacing on M6 and M7
     - +5.0 (SS), +118.4 (TT), +174.7 (FF)
     - 0
     - +6.0 (SS), +7.6 (TT), +3.8 (FF)
     - 0
     - 0 router markers; sign-off routing passes
     - 26,040
     - closure/record.rst
   * - Release 1.0 sign-off
     - final database of commit 4113720, ``signoff run --release``
     - +5.0 (SS), +118.4 (TT), +174.7 (FF)
     - 0
     - +6.0 (SS), +7.6 (TT), +3.8 (FF)
     - 0
     - SIGNOFF PASS
     - 26,040
     - closure/record.rst
   * - Release 1.1 study, M4-only east pins, banks as in 1.0
     - global route (congestion)
     - 
     - 
     - 
     - 0 (75 M5 gcells over 75% beside the south bank)
     - not run
     - 
     - floorplan_pins/record.rst
   * - Release 1.1 study, banks 11.88 um from the east edge, pins left to the placer
     - global route (congestion)
     - 
     - 
     - 
     - 0 (355 pins beside the south bank, none north)
     - not run
     - 
     - floorplan_pins/record.rst
   * - Release 1.1 floorplan, east edge split
     - global route (congestion)
     - +14.3
     - 0
     - 
     - 0 (181 / 192 pins beside the north / south bank)
     - not run
     - 24,807
     - floorplan_pins/record.rst
   * - Release 1.1 build, clock tree
     - clock tree with setup and hold repair
     - +0.9 (SS), +165.8 (FF)
     - 0
     - +7.4 (SS), +3.6 (FF)
     - not run
     - not run
     - 10,855 standard cells
     - release_1_1/record.rst
   * - Release 1.1 build, global route
     - global route with repair (hold repair stopped at 408 buffers)
     - +0.4 (SS)
     - 0
     - -1.8
     - 0
     - not run
     - 25,744
     - release_1_1/record.rst
   * - Release 1.1 build, detailed route
     - detailed route
     - 
     - 
     - 
     - 0
     - 0 router markers
     - 25,744
     - release_1_1/record.rst
   * - Release 1.1 build, clock trim with every other net's guides held back
     - clock trim round 1, route stopped with 90 router markers
     - 
     - 
     - 
     - 
     - 90 router markers
     - 
     - release_1_1/record.rst
   * - Release 1.1 build, clock trim with every guide
     - clock trim rounds 1 and 2 (core_clk 3 leaf drivers outside the window)
     - 
     - 
     - 
     - 
     - 0 router markers
     - 
     - release_1_1/record.rst
   * - Release 1.1, mended RTL, global route
     - global route with repair (hold repair stopped at 426 buffers)
     - +0.5 (SS)
     - 0
     - +2.9
     - 0
     - not run
     - 26,224
     - release_1_1/record.rst
   * - Release 1.1, mended RTL, detailed route
     - detailed route
     - 
     - 
     - 
     - 0
     - 0 router markers
     - 26,224
     - release_1_1/record.rst
   * - Release 1.1, mended RTL, clock trim (removal at 270 ps)
     - clock trim rounds 1 to 3 (core_clk 1 leaf driver 0.3 ps early)
     - 
     - 
     - 
     - 
     - 0 router markers
     - 
     - release_1_1/record.rst
   * - Copy of that trim's database: timing ECO and final stage
     - final database (trial, not a release)
     - +16.3 (SS), +170.5 (FF)
     - 0
     - +11.6 (SS), +3.8 (FF)
     - 0
     - 0 router markers
     - 
     - release_1_1/record.rst
   * - Release 1.1, mended RTL, clock trim (removal at 275 ps, slowing without late room)
     - clock trim rounds 1 to 3 (core_clk 2 leaf drivers outside the window)
     - 
     - 
     - 
     - 
     - 0 router markers
     - 
     - release_1_1/record.rst
   * - Release 1.1, mended RTL, clock trim (every swap routed, late leaves sped up)
     - clock trim rounds 1 to 3 (0 leaf drivers outside the window, skew 69.9 ps)
     - 
     - 
     - 
     - 
     - 0 router markers
     - 
     - release_1_1/record.rst
   * - Release 1.1, timing ECO and final stage on that trim
     - final database; sign-off failed clocks (TT slew) and routing (M6 spacing)
     - +6.6 (SS), +172.9 (FF)
     - 0
     - +5.0 (SS), +3.7 (FF)
     - 0
     - 0 router markers; 1 M6 spacing in sign-off
     - 26,312
     - release_1_1/record.rst
   * - Release 1.1, clock slew stage, timing ECO, route spacing and final stage
     - final database, release 1.1
     - +10.2 (SS), +168.5 (FF)
     - 0
     - +5.2 (SS), +3.3 (FF)
     - 0
     - 0 router markers; sign-off routing and DRC pass
     - 26,307
     - release_1_1/record.rst
