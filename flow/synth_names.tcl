# Register bits kept apart and named

# Synthesis merges flops that load the same value (wreduce inside a vector,
# opt_merge across registers), so one flop then stands for several RTL
# registers. The sign-off rtl check pairs registers by name, fails to pair such
# merges, and then fails every register that they feed. Every flop is split to
# single bits and kept, so each RTL register bit keeps a flop of its own. The
# floorplan stage still removes the kept flops that nothing reads.
simplemap t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre

# Each flop drives a one-bit wire of its register, so that rename -wire names it
# after the register (g_sample[3].sample_q[7]) rather than after a port that
# the register feeds (luma[1237]).
splitnets t:\$_*DFF*_ %co:+\[Q\] w:* %i
# splitnets creates the new wires in an order that changes from run to run (it
# follows object addresses), and the order reaches ABC, so the same RTL gave
# 150,773, 151,117 and 151,694 cells. sort puts every module's objects in name
# order, which makes the canonical netlist and the rest of synthesis repeat.
sort
setattr -set keep 1 t:\$_*DFF*_

# Flops start at 0 for the optimizer. Without it, a flop with no reset that
# only ever loads a 1 (chroma_item_stream's first_fetch_index[1]) is folded to
# a constant 1, while the rtl check starts it at 0 and then finds the registers
# that it feeds different. Flops that only ever hold a 0 are still removed.
setattr -set init 1'b0 t:\$_*DFF*_ %co:+\[Q\] w:* %i
