Run 10: detailed routing killed for memory
==========================================

Run 10 took run 9's tree database through global routing with
flow/post_global_route.tcl, which routes the whole block again after the
stage's repairs so that the non-leaf clock nets keep the M6-M7 range. The
guides came out as intended::

    post_global_route: 74 of 1211 clock nets keep more than eight M4 guide cells
    clknet_2_0_0_u_ghash.tag_clock guides: M1 5 M2 5 M3 5 M4 5 M5 5 M6 42 M7 16
    (run 9: M4 26, M5 29, M6 23, M7 7)

Detailed routing (8 threads) reached 2,029 violations in its third pass and
was then killed by the kernel::

    Out of memory: Killed process 23849 (openroad.bin) total-vm:24615716kB, anon-rss:24096936kB

A trial of the revised ECO round on run 9's routed block was running its own
detailed route beside it, also at about 25 GB, on the 48 GB machine. That
trial was lost too. Detailed routing of this block needs about 25 GB, so
from here one detailed route runs at a time. Run 11 repeats run 10's
detailed routing from the same global-route database.
