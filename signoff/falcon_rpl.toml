# Falcon-RPL sign-off configuration

include = "signoff/falcon_rpl.limits.toml"
design = "design.json"
patience = 4

# the design of record is the last round of the timing ECO, the threshold swap of eco3;
# -D variant=eco2 or eco judges an earlier round's routed database, and -D variant=base
# the one before the ECO
[vars]
variant = "eco3"

[files]
synth = "build/flow/results/asap7/falcon_rpl/base/1_2_yosys.v"
odb = "build/flow/results/asap7/falcon_rpl/$variant/6_final.odb"
gds = "build/flow/results/asap7/falcon_rpl/$variant/6_final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# unread APB inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and no field of the register map (doc/interface.rst) reaches above bit 14 of the write data"

# scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after placement"

# resets, functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each port is released through its own two-flop reset synchronizer"

# resets, shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the ports drive the resets directly under scan control"

# four-phase handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_ack", "u_regs.snapshot_ack", "u_regs.core_armed", "u_regs.cfg_valid", "u_regs.config_request", "u_regs.snapshot_request", "u_regs.apb_active"]
reason = "request, acknowledge and reset-state levels pass rpl_sync, two flops in the receiving domain; u_regs.cfg_valid is the register core_config_valid, named by its output net in the final netlist"

# held data of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_offset", "u_regs.transfer_span", "u_regs.transfer_slice", "u_regs.snapshot_index", "u_regs.snapshot_data"]
reason = "the transfer copy of the configuration, the counter index and the snapshot are held while their request or acknowledge is high, and are taken under the synchronized level"

# bump feeds on the M9 straps, written by flow/scripts/power_sources.py
# (40 um bump grid, VDD and VSS alternating, 16 um pads, from build/flow/results/asap7/falcon_rpl/eco3/6_final.odb)
[power]
sources.VDD = [["M9", 20.09, 21.64], ["M9", 20.09, 29.64], ["M9", 20.09, 37.64], ["M9", 10.08, 21.64], ["M9", 10.08, 29.64], ["M9", 10.08, 37.64], ["M9", 20.09, 101.64], ["M9", 20.09, 109.64], ["M9", 20.09, 117.64], ["M9", 10.08, 101.64], ["M9", 10.08, 109.64], ["M9", 10.08, 117.64], ["M9", 53.28, 61.64], ["M9", 53.28, 69.64], ["M9", 53.28, 77.64], ["M9", 53.28, 141.64], ["M9", 53.28, 149.64], ["M9", 53.28, 157.64], ["M9", 96.48, 21.64], ["M9", 96.48, 29.64], ["M9", 96.48, 37.64], ["M9", 85.68, 21.64], ["M9", 85.68, 29.64], ["M9", 85.68, 37.64], ["M9", 96.48, 101.64], ["M9", 96.48, 109.64], ["M9", 96.48, 117.64], ["M9", 85.68, 101.64], ["M9", 85.68, 109.64], ["M9", 85.68, 117.64], ["M9", 139.49, 61.64], ["M9", 139.49, 69.64], ["M9", 139.49, 77.64], ["M9", 128.88, 61.64], ["M9", 128.88, 69.64], ["M9", 128.88, 77.64], ["M9", 139.49, 141.64], ["M9", 139.49, 149.64], ["M9", 139.49, 157.64], ["M9", 128.88, 141.64], ["M9", 128.88, 149.64], ["M9", 128.88, 157.64], ["M9", 172.08, 21.64], ["M9", 172.08, 29.64], ["M9", 172.08, 37.64], ["M9", 172.08, 101.64], ["M9", 172.08, 109.64], ["M9", 172.08, 117.64], ["M9", 215.28, 61.64], ["M9", 215.28, 69.64], ["M9", 215.28, 77.64], ["M9", 204.89, 61.64], ["M9", 204.89, 69.64], ["M9", 204.89, 77.64], ["M9", 215.28, 141.64], ["M9", 215.28, 149.64], ["M9", 215.28, 157.64], ["M9", 204.89, 141.64], ["M9", 204.89, 149.64], ["M9", 204.89, 157.64], ["M9", 258.48, 21.64], ["M9", 258.48, 29.64], ["M9", 258.48, 37.64], ["M9", 247.68, 21.64], ["M9", 247.68, 29.64], ["M9", 247.68, 37.64], ["M9", 258.48, 101.64], ["M9", 258.48, 109.64], ["M9", 258.48, 117.64], ["M9", 247.68, 101.64], ["M9", 247.68, 109.64], ["M9", 247.68, 117.64]]
sources.VSS = [["M9", 16.88, 61.64], ["M9", 16.88, 69.64], ["M9", 16.88, 77.64], ["M9", 6.08, 61.64], ["M9", 6.08, 69.64], ["M9", 6.08, 77.64], ["M9", 16.88, 141.64], ["M9", 16.88, 149.64], ["M9", 16.88, 157.64], ["M9", 6.08, 141.64], ["M9", 6.08, 149.64], ["M9", 6.08, 157.64], ["M9", 59.69, 21.64], ["M9", 59.69, 29.64], ["M9", 59.69, 37.64], ["M9", 49.28, 21.64], ["M9", 49.28, 29.64], ["M9", 49.28, 37.64], ["M9", 59.69, 101.64], ["M9", 59.69, 109.64], ["M9", 59.69, 117.64], ["M9", 49.28, 101.64], ["M9", 49.28, 109.64], ["M9", 49.28, 117.64], ["M9", 92.48, 61.64], ["M9", 92.48, 69.64], ["M9", 92.48, 77.64], ["M9", 92.48, 141.64], ["M9", 92.48, 149.64], ["M9", 92.48, 157.64], ["M9", 135.68, 21.64], ["M9", 135.68, 29.64], ["M9", 135.68, 37.64], ["M9", 125.09, 21.64], ["M9", 125.09, 29.64], ["M9", 125.09, 37.64], ["M9", 135.68, 101.64], ["M9", 135.68, 109.64], ["M9", 135.68, 117.64], ["M9", 125.09, 101.64], ["M9", 125.09, 109.64], ["M9", 125.09, 117.64], ["M9", 178.88, 61.64], ["M9", 178.88, 69.64], ["M9", 178.88, 77.64], ["M9", 168.08, 61.64], ["M9", 168.08, 69.64], ["M9", 168.08, 77.64], ["M9", 178.88, 141.64], ["M9", 178.88, 149.64], ["M9", 178.88, 157.64], ["M9", 168.08, 141.64], ["M9", 168.08, 149.64], ["M9", 168.08, 157.64], ["M9", 211.28, 21.64], ["M9", 211.28, 29.64], ["M9", 211.28, 37.64], ["M9", 211.28, 101.64], ["M9", 211.28, 109.64], ["M9", 211.28, 117.64], ["M9", 254.48, 61.64], ["M9", 254.48, 69.64], ["M9", 254.48, 77.64], ["M9", 244.49, 61.64], ["M9", 244.49, 69.64], ["M9", 244.49, 77.64], ["M9", 254.48, 141.64], ["M9", 254.48, 149.64], ["M9", 254.48, 157.64], ["M9", 244.49, 141.64], ["M9", 244.49, 149.64], ["M9", 244.49, 157.64]]
