
# release 1.3: gate copies are grouped to need few, since each is clocked in every cycle;
# the halves that the grouping starts from hold at most this many registers
set gate_copy_chunk 48
# release 1.2's strip height, which with the partitions' outline keeps release 1.2's die
# (4,169.76 x 1,655.64 um)
set outline_strip_height 302.40
# the top's new gates clock its skid entries one copy later than the released tree did,
# and with six registers within 60 um a copy's net left them 0.75 ns after the earliest
# gate; smaller copies keep the skew across the hierarchy within its limit
set gate_copy_size 4
set gate_copy_span 40.0
# a strip hop's trigger-number wire read 1.06 ns of slew after routing, where the repair had
# aimed at 15% under the limit; it aims at 25% under it
set slew_margin 25
