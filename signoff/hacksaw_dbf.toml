# Sign-off configuration of hacksaw_dbf; the limits come from the specification
include = ["signoff/hacksaw_dbf.limits.toml", "signoff/hacksaw_dbf.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hacksaw_dbf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hacksaw_dbf/base/6_final.odb"
gds = "build/flow/results/asap7/hacksaw_dbf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's fakeram model ORs each write into the old word, and the kit's
# fakeregfile model has other ports than its LEF
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
to_ns = "idle_start_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# Clock-domain crossings (specification, sections 10.1 Resets and 10.3 Crossings)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
reason = "rst_n is asynchronous and enters clk through the two-flop reset synchronizer; the core logic is reset synchronously behind it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.meta_q", "u_reg_reset.sync_q"]
reason = "reg_rst_n is asynchronous and enters reg_clk through the two-flop reset synchronizer; the register bank is reset synchronously behind it"

# Test mode (specification, sections 10 and 10.1). The shift constraints leave
# test_mode free so that clocks pass the clock gates, so the reset bypass and
# test_mode's own loads are live in that mode.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer is bypassed, so that the tester drives the resets of the logic straight from rst_n and reg_rst_n and holds them inactive while the chains shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift"]
reason = "test_mode is set before a test's first clock and held until after its last, so its paths into the reg_clk domain never switch while that clock runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.xfer_req", "u_reg_bank.status_ack", "u_config_shadow.xfer_ack", "u_config_shadow.status_req"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, each through a two-flop bit synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_q_config_shadow", "u_reg_reset.sync_q"]
reason = "each domain sees the other's synchronized reset as a level through a two-flop bit synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.held_q"]
to = ["u_config_shadow.shadow_q"]
reason = "the transfer's register file is held while the transfer is open and taken by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_shadow.status_data_q"]
to = ["u_reg_bank.status_q"]
reason = "the status word is held while the status request is open and taken by the bank only after its synchronized request"

# Register port bits that the register map does not use (interface, section
# Registers: unused bits read as zero and ignore writes)
[[allow]]
what = "constant_output"
names = ["reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has a field above bit 26; unused bits read as zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 24; writes to those bits are ignored"

[[allow]]
what = "unread_input"
names = ["side_data[16]", "side_data[17]", "side_data[18]", "side_data[19]", "side_data[20]", "side_data[21]", "side_data[22]", "side_data[23]", "side_data[24]", "side_data[25]", "side_data[26]", "side_data[27]", "side_data[28]", "side_data[29]", "side_data[30]", "side_data[31]"]
reason = "bits 31 to 16 of a side-information word are unused and ignored by the block (specification, section 3.2 Side-information link)"
