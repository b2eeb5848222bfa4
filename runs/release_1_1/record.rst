Release 1.1 build
=================

The first build of the mirrored floorplan (Floorplan and pin study), from the
frozen RTL (a3cb2be) on the locked outline, stage by stage with ``make``
at 14 threads. This record follows the build as far as it has come; the
stages that did not run are listed at the end.

Clock tree
----------

The tree stage ran unchanged apart from the clock rule, whose spacing on M6
and M7 now comes from the LEF's spacing table beside the rule's own width:

.. code-block:: text

   clock rule: widths M5 0.024 M6 0.096 M7 0.096, spacings M5 0.048 M6 0.072 M7 0.072

.. code-block:: text

   hold buffers 450.1 um2 of 10854.8 um2 standard cells (4.15%)
   slow setup worst 0.9 total 0.0 hold worst 7.4 total 0.0
   fast setup worst 165.8 total 0.0 hold worst 3.6 total 0.0

Release 1.0's tree stage gave +1.8 ps setup at SS and +7.8 / +4.7 ps hold at
SS / FF. The tree stage's own clock report (estimated wires, for
information) has 62 of 15,412 pins outside 270 to 350 ps: 54 early by at
most 0.5 ps, and the 8 flops of one read-skid leaf of the fetch
(``u_fetch.u_r_skid.g_slice[7]``, late 358.0 ps) late. The clock trim judges
the window on extracted parasitics.

Global route
------------

Global route after the tree has no overflow on any layer:

.. code-block:: text

   M2              906686        253917           28.00%             0 /  0 /  0
   M3             1233932        377864           30.62%             0 /  0 /  0
   M4             1067794        271899           25.46%             0 /  0 /  0
   M5             1163334        194704           16.74%             0 /  0 /  0
   M6             1062181        121424           11.43%             0 /  0 /  0
   M7             1085508         49243            4.54%             0 /  0 /  0
   Total          6519435       1269051           19.47%             0 /  0 /  0

Release 1.0 overflowed a few gcells at the east edge at this stage once the
tree's wide wires were in, at a 25% adjustment; with the channel it routes
at the stage's own settings with none.

Hold repair on global-route parasitics did not end on its own. With the
8 ps margin it found 2,894 endpoints, took the worst from -15.3 to -1.7 ps
(a scan input of the fetch, ``u_fetch.g_burst[10].info[19]``) by iteration
200, and then kept the worst and total slack at -1.7 and -2.8 ps while
adding a buffer an iteration, past iteration 380; ``-max_iterations 300``
did not stop it. A 6 ps margin (1,318 endpoints) took the same course. A
limit of 1% of the cells in buffers stopped it at 816 hold buffers, but
with RSZ-0060, which is an error and ended the stage. The stage now repairs
to the 6 ps margin with at most 0.5% of the cells in buffers, catches
RSZ-0060 and keeps the buffers, and the timing ECO repairs what is left on
extracted parasitics (its hold repair has the same guard at 1%).

The endpoint is a scan input fed straight from the previous flop of its
chain in another leaf cluster. On placement parasitics at FF it meets hold
by 6.2 ps, with its capture clock 26.7 ps after the launch clock (the
capture leaf's driver has a delay cell in front, ``clock_pad_37511750``).
Why the repair adds buffers there without gain was not found.
