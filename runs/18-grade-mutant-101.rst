900 MHz grade: mutant 101
=========================

In release 1.2 draw 101 of the mutant check survived the bench at 1.111 ns, while ``test=isolated`` caught it at
1.25 ns. The draw names it ``g_lane[0].u_lane.u_edges.label_less[19]`` stuck at 1, which the specification's known
gaps read as ``label_less[2][3]``. That reading was wrong. In the mutated netlist the stuck bit is ORed onto
``label[5] < label[4]``, and it feeds only the ``is_min`` terms of position 5 and the ``is_max`` terms of position 4.
Bit 19 of Yosys's flattened ``label_less[0:7][0:7]`` counts from the top, so it is ``label_less[5][4]`` in the
source. A scratch copy of the RTL with ``[5][4]`` stuck in lane 0 gave the release results exactly, and one with
``[2][3]`` stuck was already caught at 1.111 ns by the isolated run.

Stuck at 1, the bit marks position 5 as a minimum and position 4 as a maximum as well when both are linked and
position 4 holds the lower label, and the union then takes the OR of the two labels as its root.

Why the period mattered
-----------------------

The isolated run's events are random, drawn from the stimulus generator that the bench also draws from on every
idle core edge. ``power_on`` ends after three ``apb_clk`` edges, at 124.183 ns at either period, which is core
edge 99 at 1.25 ns and edge 112 at 1.111 ns, so every event of the run differs between the two periods. The
pvf900 and base bench builds are byte for byte the same.

- At 1.25 ns, lane 0's dense event 6 has track 239 linked to positions 0, 4 and 5 with labels 238, 223 and 230.
  The mutant's root becomes 223 | 230 = 255, the union writes ``parent[255]`` until the deadline, and the list is
  cut with no vertex ("event 6 started at edge 4047: truncated 1, expected 0").
- At 1.111 ns the mutant changes lane 0's ``is_min`` only at tracks whose positions 4 and 5 hold equal labels
  (103 and 103, 42 and 42, 212 and 212, 224 and 224), where the OR gives the same root, so every list is right.

The new case
------------

Commit 1a64c04 ends ``test=isolated`` with one fixed event of 13 tracks, sent once for each lane so that lane 0
takes a copy whatever the period and the lane count. Track 7 links only positions 4 and 5, with the lower label in
position 4, and track 12 links only positions 2 and 3, with the lower label in position 3. The scoreboard judges
the lists as every other. Nothing new is drawn from the generator before the run's earlier events, so they and
their checks are unchanged.

.. code-block:: text

   mutant 101, test=isolated at 1.111 ns: event 15 started at edge 10505: truncated 1, expected 0 ... 0 vertices,
     expected 8 of 8 components
   mutant 101, test=isolated at 1.25 ns: the same event 15, and event 6 as before
   no mutant: all 12 runs pass at both periods

``signoff run signoff/pvf900.toml --only design,bench,mutants`` with the new case then passed in 658 s, on the
same draw as the release: 28 of 30 caught over all modules and 16 of 20 in control logic (release 1.2: 15), with
101 caught by ``test=isolated``. The six survivors are the block's six (specification, known gaps). Scratch
copies of the bench at two lanes caught the mutant on lane 0 at both periods too, and the committed bench passes
``design,bench`` at three lanes, at two and at 1.111 ns.

Not run here: coverage, and the base configuration's whole mutant check, which the release run makes.
