Run 24: functional ECO on release 1.1 (release 1.2 candidate)
===========================================================

Run 24 is `make signoff THREADS=8 FLOW_THREADS=8` on a clean clone with an
empty build folder. It started at cb81e0b with `make start` alone, which
rebuilt release 1.1's block from 07f2225 by that commit's own make. The
checkout then moved to da04689, which holds the patch stages, and `make
signoff` ran the new RTL's synthesis, the patch, the views and the sign-off
on the kept build folder. The start stage was not redone: its key, the
release commit, had not changed.

Start
-----

The rebuilt start took 2 h 39 min (15:30 to 18:09). Its final database is not
byte-equal to run 22's::

    30cf3adc16caf3505b0b7dfb1cf1aa3d9f30866d2f8aa6b20fc0db507a1f6f73  run 24's start
    92d8cbde6d522cdeba152ebdc5fc5d9904a71f4dd30f5dadce0f9807e3eb94  run 22's 6_final.odb

The two databases were compared. They hold the same 168,828 instances with
the same masters and places and the same 62,405 nets, and the wires of all
62,384 routed signal nets are byte-identical (flow/trunk_compare.py run over
every net). Where the bytes differ was not traced. The trunk comparison of
the start's own build passed on all 354 nets.

Patch
-----

flow/patch_cones.py compared 18,472 endpoints. 307 differ in the structure of
their generic cones, and z3 proved 8 of them equal in function. The other 299
changed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Registers
     - Bits
   * - u_frame_builder.enabled, exhausted
     - 64 each
   * - u_frame_builder.cmd_rdata (state_word), bits 255 to 136
     - 120
   * - u_frame_builder.u_inflight entry_assoc, entry_valid, write_ptr
     - 30
   * - u_frame_builder.dropped_count
     - 16
   * - u_frame_builder.astate_ce, astate_we, xctx_ce, xctx_we, fr_drop
     - 5

Bits 255 to 137 of state_word follow the new RTL only where the slot state
is not one-hot: their enable no longer excludes FRAME_EMIT, which now writes
bit 136. They are equal on every reachable state, but not as functions of
free register outputs, which is what the patch compares, so their cones were
copied too.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Patch
     - Count
   * - cells copied from the new netlist (194 OA21, 124 BUF, 120 AO221 and others)
     - 878
   * - nets of the start reused as cone inputs
     - 749
   * - start cells removed as dead (742 synthesized gates, 31 placement buffers)
     - 773
   * - nets whose pins changed, routed again
     - 1,569

The placement legalized all 878 cells with every start cell locked (largest
move from the seed 23.8 um, on the development copy of the same patch).

Route
-----

Only the 1,569 nets whose pins changed lost their wires. The first attempt
(flow/patch_route.tcl) gave the incremental global route 75 mm of guides for
them, and the detailed route went:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Attempt
     - Violations after iterations 0 and 1
     - End
   * - 1
     - 16,197, then 4,212
     - DRT-1231 in iteration 2 on u_frame_merge.u_entry_queue.g_gated.g_entry[1].value[125] SE (net8401)
   * - 2 (net8401 cleared)
     - 16,213, then 4,205
     - DRT-1231 in iteration 2 on u_frame_builder.ctx_word[73] SI (_002109_)
   * - 3 (both cleared)
     - 16,215, then 4,245
     - iterations 2 to 5: 3,032, 2,223, 1,929, 1,902 violations; still routing at 20:29, when this record was written, and no longer converging fast

Iteration 0 left 694,171 um of wire, against 630,300 um in release 1.1's
block. The violations sit on every layer from M2 to M7, shorts on M6 the most
(3,174): the patch's nets run long, since many of them join the new cones to
the state RAM's outputs and to registers across frame_builder. Both stops were
on scan pins of untouched registers next to new cells, the same kind of stop
as runs 15 to 19 (doc/plan.rst, "ECO round"). Each attempt starts again from
the global route, so an attempt costs about 25 minutes.

A development copy of the same patch, routed beside the start build, was
killed by the kernel when the two runs together passed the machine's 48 GB.
Its first version had given the 878 new nets no guides at all (the
incremental global route reroutes only nets that change while it runs), and
its detailed route left 44,404 violations after iteration 0; flow/patch_route.tcl
now makes every patch net again after the incremental route starts.

Not reached
-----------

The route was still in its third attempt when the work was landed, so the
timing stage, the finish, the views, the sign-off, the own checks, the release
run and the DRC draws of the patched block did not run. No figure of release
1.2's layout exists. Release 1.1 stands.

To change before the next run:

- Shrink the patch. 120 of the 299 endpoints (state_word bits 255 to 136)
  differ from the start only outside the slot state's one-hot codes. With that
  invariant proved (the slot state machine's register bits are one-hot from
  reset) and given to z3 as an assumption, their cones and most of the long
  nets to the state RAM's outputs would stay as they are.
- Clear, before the detailed route, the wires of the nets on the scan pins of
  registers beside new cells, which is where the three attempts stopped or
  would stop, so that one attempt suffices.
- Never run two full detailed routes side by side on this machine: together
  they passed 48 GB.
