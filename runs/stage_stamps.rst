Stage stamps: a stage reruns only when its inputs change
=========================================================

A fresh checkout gives every committed file a new date. ORFS's make rules and the old date test in
``flow/flow.mk`` then redid every stage, about three hours, even when the build folder came back intact. Since
commit 0744f51 each stage carries a stamp (``flow/stage_stamp.tcl``): a SHA-256 over the content of what the stage
reads from the repository, the settings ``flow.mk`` gives it and the stamp of the stage before. A matching stamp
touches the stage's results in ORFS's build order, and a changed one removes them. The post-route repair is a stage
of its own between the router and the final stage, so ``make`` and ``make signoff`` rebuild the repaired database.

The demonstration ran on copies of run ``route3``'s build folder made of empty files with the original dates, so
that no stage ran on a real database. Two clones of commit fb1a9a8 carried the new ``flow.mk``, ``stage_stamp.tcl``
and ``Makefile``. Stamps were adopted in the first (``make flow-stamp-adopt``), and the second clone, made later, has
every file newer than every result.

.. code-block:: text

   (a) restored build folder under a new checkout: make -n flow-final, make -n signoff, then make
   stamp synth: unchanged, results kept
   Nothing to be done for 'synth'.
   ...
   stamp finish: unchanged, results kept
   make[1]: 'results/6_final.gds' is up to date.
   (make ran nothing and took 10 s)

   (b) a comment added to flow/floorplan.tcl: make -n flow-final
   stamp synth: unchanged, results kept
   stamp floorplan: flow/floorplan.tcl changed, would run again
     ORFS dry run: do-2_1_floorplan ... do-2_floorplan.sdc
   stamp place: floorplan runs again, would run again
   ...
   stamp finish: floorplan runs again, would run again

Weaknesses. Any edit of ``flow/config.mk`` reruns from synthesis, since its settings are not split by stage.
Platform files, ORFS scripts, tool versions and thread counts are not in the stamps. ``make -n`` lists the file
rules of the route, repair and final stages by date, so there the stamp lines are the answer. Adoption trusts the
results' dates and is only for a build folder known to match the checkout. A real rebuild from a restored folder
has not been timed on a full database yet.
