Placement checks of the slice
=============================

``make slice-gpl`` runs floorplan, scan swap, global placement and chain
stitching, then ``check_place.tcl`` and ``check_targets.tcl`` on
``3_3_place_gp.odb``. ``make slice-place`` goes on through detailed placement
and runs both checks on the legal ``3_place.odb``. The first runs showed three
faults in the flow itself, two of them through the checks.

Cells without supplies
----------------------

The first check after global placement, on a development stand-in with the
slice's ports, macros and feedthrough registers, failed on 7,923 items::

    FAIL: scan_in_buffer_2/VDD is not on a POWER net
    check_place: 7923 failures in 3_3_place_gp.odb

Every cell that was created after the power grid (port buffers, timing-driven
repair, the scan port buffers) had its supply pins unconnected, because ORFS
runs ``global_connect`` only in its final report. The hooks after global and
detailed placement now call ``global_connect``, and the check passes.

Macros off the site grid
------------------------

On the same run three banks stood at x = 30.166, 46.886 and 75.972 um, off the
0.054 um site grid, because the bank width (16.72 um) is not a multiple of it.
``macros.tcl`` now rounds every macro's x up to the site grid.

Scan enable without a buffer
----------------------------

The scan swap puts all 3,416 SE pins (3,391 flops, 25 clock gates) on the
``scan_en`` port's net. With the functional case analysis in the flow's SDC,
``buffer_ports`` and ``repair_design`` leave that net alone. Run again on
``2_floorplan.odb`` with ``func.sdc``::

    scan_en loads before: 3416
    [INFO RSZ-0027] Inserted 1263 BUFx2_ASAP7_75t_L input buffers.
    scan_en loads after (case analysis): 3416

The floorplan hook now removes the case analysis after the scan swap, so the
later stages treat ``scan_en`` and ``test_mode`` as free inputs. Both now get a
port buffer, and the SE pins hang on 74 nets of at most 75 loads. Sign-off
keeps the case analysis of each mode.

Result
------

On the 121.2 x 101.0 um core, ``make slice-synth slice-gpl`` took 9 min 54 s
and ``make slice-place`` another 6 min 56 s (6 threads)::

    check_place: 3_place.odb passed (5 macros, 23064 instances)
    ok:   utilization 0.524, target 0.53 +- 0.03
    ok:   chain 0: 1181 flops from scan_in[0] to scan_out[0]
    ok:   every flop is a scan flop but the 2 matching {*u_reset_sync*}
    check_targets: passed
    slow: setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 11.4 ps
    fast: setup WNS 190.1 ps, TNS 0.0 ps, hold WNS -11.9 ps

Timing is with ideal clocks and placement parasitics, so the hold figure at FF
(SRAM inputs against their 50 ps hold time) waits for hold repair after the
clock tree. The SRAM figures rest on their typical-only model and are
estimates. The worst setup paths start at ``req_valid`` and ``req_data`` with
their 600 ps budget and end in ``u_req_stage.index_s4`` (+14.5 ps),
``u_window.older_count`` (+16.0 ps) and ``u_verdict_queue.inflight``
(+25.7 ps). The worst path between registers runs from ``u_window.tag_op``
through the update's code generation to ``u_block_table.write_data_q``
(+101.5 ps).

Each check was run once on the bad inputs in ``tests/cases`` and failed on
each, for example::

    FAIL: floorplan_misspelt_key.cfg line 5: unknown key 'utilisation'
    FAIL: dp_wr_in[100] at x 19.341 and dp_wr_out[100] at x 19.437
    FAIL: floorplan_misspelt_port.sdc: 'get_ports req_vaild' matches nothing
    FAIL: flow/acu_slice/func.sdc: There are 4 unconstrained endpoints.
    FAIL: macro u_tag_table.u_sram.u_macro at x 113.302 is off the site grid
    FAIL: PHY_EDGE_ROW_101_2_Left_0/VDD is not on a POWER net

The case files are applied with ``SLICE_CASE`` (and a targets file with
``SLICE_TARGETS``) on the databases that the two make targets leave.

Not checked here: routing, the clock tree, IR drop and the shift mode's
timing, where OpenSTA leaves the registers behind clock gates with SE at 1
untimed.
