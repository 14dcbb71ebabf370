
# release 1.3: gate copies are grouped to need few, since each is clocked in every cycle;
# the halves that the grouping starts from hold at most this many registers
set gate_copy_chunk 48
# release 1.2's outline (1,002.72 x 1,323.00 um), which release 1.3 keeps
set outline_core_height 1307.88
# with most registers behind gates the tree has fewer sinks, and with its smaller buffers
# the registers' mean arrival rose from 1.53 to 1.83 ns, which the top's tree had to
# follow; the larger buffers alone keep it at 1.42 ns
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
