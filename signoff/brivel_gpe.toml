# ==========================================================================
# brivel_gpe.toml : sign-off configuration of the top level
# ==========================================================================

include  = "signoff/brivel_gpe.limits.toml"
design   = "designs/brivel_gpe.json"
patience = 4

[files]
synth = "build/brivel_gpe/synth/brivel_gpe.v"
odb   = "build/brivel_gpe/final/brivel_gpe.odb"
gds   = "build/brivel_gpe/final/brivel_gpe.gds"

# Macros with the project's own models
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Hardened pipe partition
[[macro]]
name = "gpe_pipe"
lef  = "build/gpe_pipe/views/gpe_pipe.lef"
gds  = "build/gpe_pipe/final/gpe_pipe.gds"
lib  = { slow = "build/gpe_pipe/views/gpe_pipe_ss.lib", fast = "build/gpe_pipe/views/gpe_pipe_ff.lib", typical = "build/gpe_pipe/views/gpe_pipe_tt.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/brivel_gpe/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/brivel_gpe/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brivel_gpe/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/brivel_gpe/capture.sdc"]

# Port budgets beyond the specification's
# TAP ports against tck in every mode. The tester drives tms and tdi on the
# falling edge and samples tdo on the rising edge, while tdo leaves a
# falling-edge register: half a period in, a quarter out.
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 10.0]

# In functional modes the scan ports carry no data and shift_a_out is low.
# The top's own chains start and end up to 900 um from their pins, so the
# scan ports are held to 10% of the period, which leaves none free.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "shift_a_out"
modes     = ["func", "bist"]
output_ns = [0.0, 0.5]

# In scan modes every scanned port is timed against phase A, which the
# tester sees on shift_a_out. The tester drives inputs within 1.5 ns after
# phase A falls (the SDC's -clock_fall), after phase C has risen, so every
# phase takes a change at its next rising edge. It samples outputs at the
# next rising edge of phase A; phase C launches 3.0 ns after phase A, so
# outputs get 30% of the 10 ns period.
[[timing.port]]
name      = ["ahb_*", "pipe*_desc_*", "pipe*_verdict_*", "scan_en", "scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 3.0]

# shift_a_out leaves a core clock register and is timed as a core output
# until its forwarded clock is defined with the scan chains
[[timing.port]]
name      = "shift_a_out"
modes     = ["shift", "capture"]
output_ns = [0.0, 0.5]

# Scan ports
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Allowed structure
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "pipe0_desc_data[108]", "pipe0_desc_data[109]", "pipe0_desc_data[110]", "pipe0_desc_data[111]", "pipe0_desc_data[112]", "pipe0_desc_data[113]", "pipe0_desc_data[114]", "pipe0_desc_data[115]", "pipe0_desc_data[116]", "pipe0_desc_data[117]", "pipe0_desc_data[118]", "pipe0_desc_data[119]", "pipe0_desc_data[120]", "pipe0_desc_data[121]", "pipe0_desc_data[122]", "pipe0_desc_data[123]", "pipe0_desc_data[124]", "pipe0_desc_data[125]", "pipe0_desc_data[126]", "pipe0_desc_data[127]", "pipe1_desc_data[108]", "pipe1_desc_data[109]", "pipe1_desc_data[110]", "pipe1_desc_data[111]", "pipe1_desc_data[112]", "pipe1_desc_data[113]", "pipe1_desc_data[114]", "pipe1_desc_data[115]", "pipe1_desc_data[116]", "pipe1_desc_data[117]", "pipe1_desc_data[118]", "pipe1_desc_data[119]", "pipe1_desc_data[120]", "pipe1_desc_data[121]", "pipe1_desc_data[122]", "pipe1_desc_data[123]", "pipe1_desc_data[124]", "pipe1_desc_data[125]", "pipe1_desc_data[126]", "pipe1_desc_data[127]", "pipe2_desc_data[108]", "pipe2_desc_data[109]", "pipe2_desc_data[110]", "pipe2_desc_data[111]", "pipe2_desc_data[112]", "pipe2_desc_data[113]", "pipe2_desc_data[114]", "pipe2_desc_data[115]", "pipe2_desc_data[116]", "pipe2_desc_data[117]", "pipe2_desc_data[118]", "pipe2_desc_data[119]", "pipe2_desc_data[120]", "pipe2_desc_data[121]", "pipe2_desc_data[122]", "pipe2_desc_data[123]", "pipe2_desc_data[124]", "pipe2_desc_data[125]", "pipe2_desc_data[126]", "pipe2_desc_data[127]", "pipe3_desc_data[108]", "pipe3_desc_data[109]", "pipe3_desc_data[110]", "pipe3_desc_data[111]", "pipe3_desc_data[112]", "pipe3_desc_data[113]", "pipe3_desc_data[114]", "pipe3_desc_data[115]", "pipe3_desc_data[116]", "pipe3_desc_data[117]", "pipe3_desc_data[118]", "pipe3_desc_data[119]", "pipe3_desc_data[120]", "pipe3_desc_data[121]", "pipe3_desc_data[122]", "pipe3_desc_data[123]", "pipe3_desc_data[124]", "pipe3_desc_data[125]", "pipe3_desc_data[126]", "pipe3_desc_data[127]", "pipe4_desc_data[108]", "pipe4_desc_data[109]", "pipe4_desc_data[110]", "pipe4_desc_data[111]", "pipe4_desc_data[112]", "pipe4_desc_data[113]", "pipe4_desc_data[114]", "pipe4_desc_data[115]", "pipe4_desc_data[116]", "pipe4_desc_data[117]", "pipe4_desc_data[118]", "pipe4_desc_data[119]", "pipe4_desc_data[120]", "pipe4_desc_data[121]", "pipe4_desc_data[122]", "pipe4_desc_data[123]", "pipe4_desc_data[124]", "pipe4_desc_data[125]", "pipe4_desc_data[126]", "pipe4_desc_data[127]", "pipe5_desc_data[108]", "pipe5_desc_data[109]", "pipe5_desc_data[110]", "pipe5_desc_data[111]", "pipe5_desc_data[112]", "pipe5_desc_data[113]", "pipe5_desc_data[114]", "pipe5_desc_data[115]", "pipe5_desc_data[116]", "pipe5_desc_data[117]", "pipe5_desc_data[118]", "pipe5_desc_data[119]", "pipe5_desc_data[120]", "pipe5_desc_data[121]", "pipe5_desc_data[122]", "pipe5_desc_data[123]", "pipe5_desc_data[124]", "pipe5_desc_data[125]", "pipe5_desc_data[126]", "pipe5_desc_data[127]"]
reason = "htrans[0] only tells SEQ from NONSEQ, and the slave treats both alike; descriptor bits 127:108 of each pipe carry the ECE and CWR flags, which take part in no rule, and reserved bits, which the partition leaves unread"
