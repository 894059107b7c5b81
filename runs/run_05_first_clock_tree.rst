Run 5: first clock tree attempt, stopped in legalization
========================================================

Run 5 took run 4's placed database into the flow's clock tree step with the
stock tree settings (no trunk layers, no macro clock handling of the project).
The tree builder split core_clk into a macro tree (43 sinks) and a register
tree (3,019 sinks), built a tree below every clock gate, and inserted 1,280
clock buffers. Legalization then failed::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  clkbuf_4_6__f_u_ks_buffer.u_fifo.g_gated.g_entry\[4\].entry_clk
    ...
    [ERROR DPL-0036] Detailed placement failed.

The failed buffers are BUFx24 cells that the tree builder put on top of each
other, three of them within 0.6 um at (177.2, 57.1 to 57.7), in the 16 um gap
between u_key2 and u_key3. That gap holds round unit 3's logic in front of
u_key3's pin edge and is already full. Each gated keystream-buffer entry got
its own BUFx24, so eight wide buffers landed at the sinks' centroid.

Not fixed in this run. Planned for the next run:

- give the tree a buffer list without BUFx24 (BUFx4 to BUFx12), so that
  gate-level buffers fit beside the logic they drive;
- disconnect the SRAM clock pins before the tree and hang them on the
  register tree afterwards, so that the macros do not form a tree of their own;
- route the trunk (root to the inputs of the last buffer level) on M6 and M7.

No timing, skew or routing figure exists for this run.
