Flat timing, first judged run
=============================

This run tried the flat timing check once it judges slack. The check passes only when every endpoint
meets setup and hold at SS and FF in ``func`` and ``shift``, with extracted wires on every net and the
clock trees built. No routed top existed, so it was run on what the flow of commit 6ea4c41 had built in
this branch's own build folder: the synthesized and floorplanned top, linked against lane views written
from the placed lane (``make lane-handoff VIEW_SOURCE=3_place``), and the placed lane for each lane
instance. The scripts are those of commit 5fa6e72.

No figure here is a timing result. The top has neither a clock tree nor hold repair, so the runs use
``--ideal-clocks``, and every macro path rests on the typical-only models of ``fakeram_256x64`` and
``fakeregfile_128x64``.

Faults found on the way
-----------------------

The earlier version of the script stopped a read step only on an ``Error`` line. It now stops on any
message that the step does not expect and fails a session on any line of its log that it does not
parse. Three faults showed at once.

* The synthesis netlist ``build/projector/synth.v`` is hierarchical, so the crossing constraints do not
  reach the FIFO storage::

     flat_timing SS func: FAIL: read_sdc func.sdc: unexpected message: Warning 349: func.sdc line 99,
     instance 'u_input_fifo*u_storage*value*' not found.

  The script must be given a database (``synth.odb`` or later), whose netlist OpenROAD writes flat.
  The version before stopped only on errors, so it would have gone on without those bounds.
* The black-box check looked up the physical-only cells of the lane (``PHY_EDGE_ROW_*``) at the top
  level, where they are not, and STA printed ``Warning 349 ... instance 'PHY_EDGE_ROW_0_2_Left_132'
  not found`` without failing. The check now finds each black box by its module at any level.
* ``report_parasitic_annotation`` indents its list of pins by two spaces, which the expected pattern
  did not allow, so every session that read parasitics stopped. The shell side also read its figures
  from the wrong fields, which no run had shown because none had reached the summary.

Results
-------

The top's database was ``build/projector/synth.odb``, read without parasitics (``--no-parasitics
--ideal-clocks``), four sessions on two threads in 151 s.

.. csv-table::
   :header: Corner, Mode, "Setup WNS (ps)", "Hold WNS (ps)", "Hold endpoints below 0", Verdict

   SS, func, +17.4, -32.0, 130, fail
   SS, shift, +886.1, -32.0, 130, fail
   FF, func, +391.9, -32.3, "1,342", fail
   FF, shift, +934.8, -32.3, 756, fail

The script ends::

   flat_timing FF func: FAIL: hold worst slack -32.250 ps, 1342 endpoints below 0, TNS -10316.7 ps
   flat_timing: FAIL: 4 of 8 setup and hold checks below 0 ps, without parasitics (151 s, ...)

The worst hold path runs from ``s_axis_tdata[0]``, which has a minimum input delay of 0, into its port
register ``u_stream_input.pin_beat[0]`` (-32.3 ps at FF). This is expected before hold repair, which the
flow runs after its clock tree. This run shows that the script fails on a negative slack.

Bad inputs
----------

Each of these runs was made to fail, and did.

.. csv-table::
   :header: Input, What the script printed, Exit

   "lane SPEF cut at 13,000,000 of 26,501,623 bytes", "``read_spef u_lane0: Error: 1670 ... lane_truncated.spef line 533744, syntax error``", 1
   "section ``hold through lane outputs`` taken out of the FF ``func`` report, judged again with ``--judge-only``", "``report section 'hold through lane outputs' missing or without a path``", 1
   "the hierarchical synthesis netlist as the top", "``unexpected message: Warning 349 ... not found``", 1
   "one session with ``--timeout 20``", "``timed out after 20 s`` (status 124)", 1

The parasitics were estimated by OpenROAD (``estimate_parasitics -placement -spef_file``) from the
placed lane and from the floorplanned top, whose cells are not placed yet. With the complete lane SPEF
the session read both files without a warning and counted 34,786 of 223,349 nets unannotated and 971
partly, all of them in the unplaced top, so it was run with ``--unannotated-max 1000000``. It then
judged the slack (setup -39.3 ps, hold -25.7 ps at SS in ``func``) and failed.

Not run
-------

No session has yet read an extracted top with its tree, so no run of this build can pass. The last such
run, on the third route of the top (Projector, third route), missed setup by 57.3 ps at SS and hold by
27.5 ps at FF (verification summary, flat timing). A netlist with a missing net was not tried on this
build, and the INCOMPLETE verdict (exit 3), which needs a run that meets every check, has not been seen.
