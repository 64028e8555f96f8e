Lane, stage stamps: reruns by content
=====================================

OpenROAD-flow-scripts decides by file dates, so a fresh checkout over a kept build folder redid every
stage, because the checkout is newer than every result. The flow targets now keep a stamp per stage in
``build/LEVEL/stamps`` (``scripts/stage_stamp.py``). A stage whose input digests match its stamp and
whose outputs are as stamped prints ``up to date`` and calls no flow step. Otherwise its results and
logs and those of every later stage are removed, the flow's ``do-`` steps run it, and the stamp is
written after it succeeds. This record shows both cases on the lane, to placement, at 2 threads
(``FLOW_THREADS=2``), in a build folder of its own.

Kept build and its stamps
-------------------------

The lane was built to placement with the date-based targets, at commit "Lock copied with the frozen
outline of each level", whose flow inputs are those of the stamped branch. It took 29 minutes (synthesis
4.6, floorplan 1.9, placement 22.1, by the flow's elapsed times). ``make stamps-record`` then stamped the
kit and the three stages in 7.9 s::

    kit: recorded from the outputs in place
    lane-synth: recorded from the outputs in place
    lane-floorplan: recorded from the outputs in place
    lane-place: recorded from the outputs in place
    lane-cts: not recorded, output missing: results/asap7/lane/base/4_cts.odb
    lane-eco: not recorded, output missing: results/asap7/lane/eco/6_1_fill.odb
    lane-handoff: not recorded, output missing: views/lane.lef
    projector-synth: not recorded, output missing: results/asap7/projector/base/1_2_yosys.v

Fresh checkout over the kept build
----------------------------------

A ``git clone`` of the branch (commit "README: stage stamps, make stamps-record") had its ``build`` link
pointed at the same folder. Its files were dated 09:42:56, against 09:16:52 for ``1_synth.odb`` and
09:41:20 for ``3_place.odb``. ``make lane-place FLOW_THREADS=2`` took 5.0 s and started no flow step::

    kit: up to date
    lane-synth: up to date
    lane-floorplan: up to date
    lane-place: up to date

For comparison, a dry run (``make -n``) of the flow's own ``place`` target in the clone listed every
step from ``do-yosys-canonicalize`` through ``do-3_place.sdc``, so the date-based targets would have
rebuilt synthesis, floorplan and placement.

One-line change to a floorplan hook
-----------------------------------

In the clone, a comment line was added below the title of ``flow/lane/floorplan.tcl``. ``make lane-place
FLOW_THREADS=2`` kept the kit and synthesis and redid the floorplan and placement::

    kit: up to date
    lane-synth: up to date
    lane-floorplan: inputs changed: flow/lane/floorplan.tcl, so it runs
    lane-floorplan: removed 38 files of this and later stages
    ... do-floorplan
    lane-floorplan: stamped
    lane-place: no stamp, so it runs
    lane-place: removed 0 files of this and later stages
    ... do-place
    lane-place: stamped

The placement has no stamp because the floorplan's rerun removed it with the later results. Its stamp
would have failed anyway, since it holds the digest of the floorplan's stamp, which now lists the new
hook. The run took 1,590 s (floorplan 127 s and placement 1,443 s of flow steps). The placed database
came out with the same digest as the kept one (``9141f13a...``), so the comment changed nothing in it.

Bad inputs
----------

A kit file was deleted (``build/kit/asap7/setRC.tcl``). The kit was set up again, and because the copy
came back with the same content, the stages after it stayed as they were (15.5 s)::

    kit: outputs differ from the stamp: tree asap7, so it runs
    kit_setup: /var/cache/truro/stampsclone/build/kit/asap7 ready, 1 entries updated
    kit: stamped
    lane-synth: up to date
    lane-floorplan: up to date
    lane-place: up to date

Then the first digest in the placement's stamp was overwritten with zeros::

    input 0000000000003e1a55e5c610646aee6b1a5874b5451e89db490d53de7604aba7 flow/scripts/scan_stitch.tcl

and the placement ran again rather than being skipped::

    kit: up to date
    lane-synth: up to date
    lane-floorplan: up to date
    lane-place: inputs changed: flow/scripts/scan_stitch.tcl, so it runs
    lane-place: removed 21 files of this and later stages
    ... do-place
    lane-place: ERROR no inputs were read before the run

The placement ran again (1,394 s of flow steps, 1,408 s in all), but its stamp was not written, and
make failed with exit 2. The inputs that ``check`` reads before a run are kept in
``stamps/place.pending`` for ``write``, and that file had been deleted by hand during the run, while
another stage's check was being tried in the same folder. The failure was reported rather than
stamped from inputs read after the run. Because the inputs had not changed during the run, the stamp was
then written with ``stage_stamp.py record place``, the command behind ``make stamps-record``. The
placed database again had the digest ``9141f13a...``. A last ``make lane-place`` at commit "Stage
stamps: input files keep their unresolved paths" printed four ``up to date`` lines in 5.4 s.

``tests/stage_stamp_test.sh`` covers the same decisions on a small made-up project in about 9
seconds, including a stamp line that cannot be read, an altered output and a flow that cannot answer
its variable query (an error, exit 2, which fails the make target). With ``check`` changed to report
every stale stage as up to date, the test failed 8 of its 16 cases.

=============================================  ==========================  ==========================
``make lane-place`` over the kept build        Date-based targets          Stage stamps
=============================================  ==========================  ==========================
fresh checkout                                 synthesis to placement      nothing, 5.0 s
                                               (dry run, 29 min when run)
comment added to ``flow/lane/floorplan.tcl``   not run                     floorplan and placement,
                                                                           1,590 s
kit file deleted                               not run                     kit only, 15.5 s
placement stamp corrupted                      not run                     placement only, 1,408 s
=============================================  ==========================  ==========================

The build folder now holds the floorplan and placement of the clone with its added comment line.
Not checked here: the stages after placement, the ECOs, the views and the top were not run with the
stamps, and neither was CI. The checks of the lane's ECO and views and of the top's synthesis were run
alone once, and each read its inputs and found no stamp (the top's lane views were absent). Stamps do not see the installed tools, the flow's own scripts or variables
set in the environment, and a change to ``config.mk`` or a flow setting redoes the level from synthesis.
A pending file deleted during a run makes that run's stamp fail, so the stage runs again next time.
