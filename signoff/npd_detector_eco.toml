include = "signoff/npd_detector_eco.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/npd_detector.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["eco/npd_detector_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/npd_detector_eco_shift.sdc"]

# Ports that the locked budgets leave out: resets, clocks and scan in
# functional mode, and every port in shift mode
[[timing.port]]
name = "det_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# AHB-Lite tells NONSEQ from SEQ by HTRANS[0]. The bridge serves every
# transfer alone, so only HTRANS[1] (a transfer or not) is read.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the bridge serves SEQ and NONSEQ transfers alike, so HTRANS[0] is not read"

[power]
# Feed points where the M9 straps meet the north and south edges,
# written by scripts/supply_sources.py from build/flow/pdn.odb
sources.VDD = [
    ["M9", 4.320, 0.800], ["M9", 4.320, 125.560], ["M9", 8.640, 0.800], ["M9", 8.640, 125.560],
    ["M9", 12.960, 0.800], ["M9", 12.960, 125.560], ["M9", 17.280, 0.800], ["M9", 17.280, 125.560],
    ["M9", 21.600, 0.800], ["M9", 21.600, 125.560], ["M9", 25.920, 0.800], ["M9", 25.920, 125.560],
    ["M9", 30.240, 0.800], ["M9", 30.240, 125.560], ["M9", 34.560, 0.800], ["M9", 34.560, 125.560],
    ["M9", 38.880, 0.800], ["M9", 38.880, 125.560], ["M9", 43.200, 0.800], ["M9", 43.200, 125.560],
    ["M9", 47.520, 0.800], ["M9", 47.520, 125.560], ["M9", 51.840, 0.800], ["M9", 51.840, 125.560],
    ["M9", 56.160, 0.800], ["M9", 56.160, 125.560], ["M9", 60.480, 0.800], ["M9", 60.480, 125.560],
    ["M9", 64.800, 0.800], ["M9", 64.800, 125.560], ["M9", 69.120, 0.800], ["M9", 69.120, 125.560],
    ["M9", 73.440, 0.800], ["M9", 73.440, 125.560], ["M9", 77.760, 0.800], ["M9", 77.760, 125.560],
    ["M9", 82.080, 0.800], ["M9", 82.080, 125.560], ["M9", 86.400, 0.800], ["M9", 86.400, 125.560],
    ["M9", 90.720, 0.800], ["M9", 90.720, 125.560], ["M9", 95.040, 0.800], ["M9", 95.040, 125.560],
    ["M9", 99.360, 0.800], ["M9", 99.360, 125.560], ["M9", 103.680, 0.800], ["M9", 103.680, 125.560],
    ["M9", 108.000, 0.800], ["M9", 108.000, 125.560], ["M9", 112.320, 0.800], ["M9", 112.320, 125.560],
    ["M9", 116.640, 0.800], ["M9", 116.640, 125.560], ["M9", 120.960, 0.800], ["M9", 120.960, 125.560],
    ["M9", 125.280, 0.800], ["M9", 125.280, 125.560], ["M9", 129.600, 0.800], ["M9", 129.600, 125.560],
    ["M9", 133.920, 0.800], ["M9", 133.920, 125.560], ["M9", 138.240, 0.800], ["M9", 138.240, 125.560],
    ["M9", 142.560, 0.800], ["M9", 142.560, 125.560], ["M9", 146.880, 0.800], ["M9", 146.880, 125.560],
    ["M9", 151.200, 0.800], ["M9", 151.200, 125.560], ["M9", 155.520, 0.800], ["M9", 155.520, 125.560],
    ["M9", 159.840, 0.800], ["M9", 159.840, 125.560], ["M9", 164.160, 0.800], ["M9", 164.160, 125.560],
    ["M9", 168.480, 0.800], ["M9", 168.480, 125.560], ["M9", 172.800, 0.800], ["M9", 172.800, 125.560],
    ["M9", 177.120, 0.800], ["M9", 177.120, 125.560], ["M9", 181.440, 0.800], ["M9", 181.440, 125.560],
    ["M9", 185.760, 0.800], ["M9", 185.760, 125.560], ["M9", 190.080, 0.800], ["M9", 190.080, 125.560],
    ["M9", 194.400, 0.800], ["M9", 194.400, 125.560], ["M9", 198.720, 0.800], ["M9", 198.720, 125.560],
]
sources.VSS = [
    ["M9", 2.160, 0.800], ["M9", 2.160, 125.560], ["M9", 6.480, 0.800], ["M9", 6.480, 125.560],
    ["M9", 10.800, 0.800], ["M9", 10.800, 125.560], ["M9", 15.120, 0.800], ["M9", 15.120, 125.560],
    ["M9", 19.440, 0.800], ["M9", 19.440, 125.560], ["M9", 23.760, 0.800], ["M9", 23.760, 125.560],
    ["M9", 28.080, 0.800], ["M9", 28.080, 125.560], ["M9", 32.400, 0.800], ["M9", 32.400, 125.560],
    ["M9", 36.720, 0.800], ["M9", 36.720, 125.560], ["M9", 41.040, 0.800], ["M9", 41.040, 125.560],
    ["M9", 45.360, 0.800], ["M9", 45.360, 125.560], ["M9", 49.680, 0.800], ["M9", 49.680, 125.560],
    ["M9", 54.000, 0.800], ["M9", 54.000, 125.560], ["M9", 58.320, 0.800], ["M9", 58.320, 125.560],
    ["M9", 62.640, 0.800], ["M9", 62.640, 125.560], ["M9", 66.960, 0.800], ["M9", 66.960, 125.560],
    ["M9", 71.280, 0.800], ["M9", 71.280, 125.560], ["M9", 75.600, 0.800], ["M9", 75.600, 125.560],
    ["M9", 79.920, 0.800], ["M9", 79.920, 125.560], ["M9", 84.240, 0.800], ["M9", 84.240, 125.560],
    ["M9", 88.560, 0.800], ["M9", 88.560, 125.560], ["M9", 92.880, 0.800], ["M9", 92.880, 125.560],
    ["M9", 97.200, 0.800], ["M9", 97.200, 125.560], ["M9", 101.520, 0.800], ["M9", 101.520, 125.560],
    ["M9", 105.840, 0.800], ["M9", 105.840, 125.560], ["M9", 110.160, 0.800], ["M9", 110.160, 125.560],
    ["M9", 114.480, 0.800], ["M9", 114.480, 125.560], ["M9", 118.800, 0.800], ["M9", 118.800, 125.560],
    ["M9", 123.120, 0.800], ["M9", 123.120, 125.560], ["M9", 127.440, 0.800], ["M9", 127.440, 125.560],
    ["M9", 131.760, 0.800], ["M9", 131.760, 125.560], ["M9", 136.080, 0.800], ["M9", 136.080, 125.560],
    ["M9", 140.400, 0.800], ["M9", 140.400, 125.560], ["M9", 144.720, 0.800], ["M9", 144.720, 125.560],
    ["M9", 149.040, 0.800], ["M9", 149.040, 125.560], ["M9", 153.360, 0.800], ["M9", 153.360, 125.560],
    ["M9", 157.680, 0.800], ["M9", 157.680, 125.560], ["M9", 162.000, 0.800], ["M9", 162.000, 125.560],
    ["M9", 166.320, 0.800], ["M9", 166.320, 125.560], ["M9", 170.640, 0.800], ["M9", 170.640, 125.560],
    ["M9", 174.960, 0.800], ["M9", 174.960, 125.560], ["M9", 179.280, 0.800], ["M9", 179.280, 125.560],
    ["M9", 183.600, 0.800], ["M9", 183.600, 125.560], ["M9", 187.920, 0.800], ["M9", 187.920, 125.560],
    ["M9", 192.240, 0.800], ["M9", 192.240, 125.560], ["M9", 196.560, 0.800], ["M9", 196.560, 125.560],
    ["M9", 200.880, 0.800], ["M9", 200.880, 125.560],
]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# LMS registers that synthesis removes. Sign-off's RTL check compares what
# these two arrays feed by its random runs, not by proof.
[[retimed]]
registers = ["u_lms_adapt.base_e66", "u_lms_adapt.correction_carry_e67"]
reason = "synthesis replaces base_e66[4], which is 1 on every cycle, by that constant, and merges correction_carry_e67[2][39] into correction_carry_e67[0][5], whose next state is the same"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
reason = "the bridge's request, synchronized into the detector domain by u_config_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.ack"]
reason = "the detector domain's acknowledge, synchronized back by u_ahb_slave.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.det_ready"]
reason = "the detector domain's ready flag, synchronized by u_ahb_slave.u_det_ready_sync with a reset value of 0"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_addr", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata"]
reason = "held while the request is high, and sampled once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.held_rdata"]
reason = "held while the acknowledge is high, and sampled once the synchronized acknowledge rises"

# The ECO starts from the base's final database
[frozen]
start = "build/flow/final.odb"
keep = ["clock_tree", "logic", "pins", "outline"]
except = ["decoder_out_*"]
reason = "the decoder bus exit moves from the north edge to the north half of the east edge in this revision"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1500

# The ECO constraints put back to the base's 500 ps must fail the port budgets.
[[fault]]
name = "eco_budgets_500"
build = "sed -i 's/-max 650/-max 500/' eco/npd_detector_eco_func.sdc eco/npd_detector_eco_shift.sdc"
fails = "sdc:input_delay/func"
needs = ["build/eco/final.odb"]
