Runs
====

One line for each run that decided something, newest last. Slack is at SS (setup) and FF (hold) with 5%
derates and 30 ps and 8 ps of uncertainty, ideal clocks and placement parasitics unless the record says
otherwise. Overflow is from a trial global route of the placed database (GR) where one was run; DRC counts come with
detailed routing, which no run has reached yet. Top runs rest on a provisional slice abstract.

================================ ========= ========== =========== ========== ======== ===== =========== ==============================
Run                              Stage     WNS (ps)   TNS (ps)    Hold (ps)  Overflow DRC   Area (um2)  Record
================================ ========= ========== =========== ========== ======== ===== =========== ==============================
slice, first RTL, plan outline   placed    +72.2      0           n/a        n/a      n/a   5,281       ``acu_slice_outline.rst``
slice, depth 8                   placed    +14.5      0           -11.9      n/a      n/a   6,409       ``acu_slice_outline.rst``
slice, depth 14                  placed    -19.5      -330.9      -11.9      n/a      n/a   not kept    ``acu_slice_place_depth14.rst``
slice, depth 14, tag-mode fix    placed    +6.9       0           -12.0      n/a      n/a   7,109       ``acu_slice_place_depth14.rst``
top, provisional slice abstract  placed    -391.7     -9,802      -25.6      n/a      n/a   see record  ``acu_top_first_place.rst``
top, scan ports bounded          placed    -372.4     -2,366      -25.6      n/a      n/a   see record  ``acu_top_first_place.rst``
top, buffers at pins, host fix   placed    -161.8     -705        -25.6      0 (GR)   n/a   see record  ``acu_top_first_place.rst``
top, unit regions                global    n/a        n/a         n/a        n/a      n/a   n/a         ``acu_top_regions.rst``
================================ ========= ========== =========== ========== ======== ===== =========== ==============================

Areas are the placed cells with the SRAMs, as the flow reports them ("Design area").
