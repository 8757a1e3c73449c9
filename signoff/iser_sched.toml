include = "signoff/iser_sched.limits.toml"
# the timing audit traces every port group of a 130,000-cell layout
patience = 4
design = "design.json"

[files]
synth = "build/iser_sched/synth/synth.v"
def = "build/iser_sched/final/iser_sched.def"
gds = "build/iser_sched/final/iser_sched.gds"

[[mode]]
name = "func"
sdc = ["constraints/iser_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iser_sched_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lib = { typical = "build/macro_libs/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]
lib = { typical = "build/macro_libs/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
lib = { typical = "build/macro_libs/fakeram7_256x32.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
# supply feed: a checkerboard of 16 um bumps at 32.4 um, each fed over its own net's M9 straps
[power.sources]
VDD = [
    ["M9", 10.8, 10.8], ["M9", 16.2, 10.8], ["M9", 21.6, 10.8], ["M9", 10.8, 16.2], ["M9", 16.2, 16.2], ["M9", 21.6, 16.2], ["M9", 10.8, 21.6], ["M9", 16.2, 21.6], ["M9", 21.6, 21.6],
    ["M9", 10.8, 75.6], ["M9", 16.2, 75.6], ["M9", 21.6, 75.6], ["M9", 10.8, 81], ["M9", 16.2, 81], ["M9", 21.6, 81], ["M9", 10.8, 86.4], ["M9", 16.2, 86.4], ["M9", 21.6, 86.4],
    ["M9", 10.8, 140.4], ["M9", 16.2, 140.4], ["M9", 21.6, 140.4], ["M9", 10.8, 145.8], ["M9", 16.2, 145.8], ["M9", 21.6, 145.8], ["M9", 10.8, 151.2], ["M9", 16.2, 151.2], ["M9", 21.6, 151.2],
    ["M9", 43.2, 43.2], ["M9", 48.6, 43.2], ["M9", 54, 43.2], ["M9", 43.2, 48.6], ["M9", 48.6, 48.6], ["M9", 54, 48.6], ["M9", 43.2, 54], ["M9", 48.6, 54], ["M9", 54, 54],
    ["M9", 43.2, 108], ["M9", 48.6, 108], ["M9", 54, 108], ["M9", 43.2, 113.4], ["M9", 48.6, 113.4], ["M9", 54, 113.4], ["M9", 43.2, 118.8], ["M9", 48.6, 118.8], ["M9", 54, 118.8],
    ["M9", 43.2, 172.8], ["M9", 48.6, 172.8], ["M9", 54, 172.8], ["M9", 43.2, 178.2], ["M9", 48.6, 178.2], ["M9", 54, 178.2], ["M9", 43.2, 183.6], ["M9", 48.6, 183.6], ["M9", 54, 183.6],
    ["M9", 75.6, 10.8], ["M9", 81, 10.8], ["M9", 86.4, 10.8], ["M9", 75.6, 16.2], ["M9", 81, 16.2], ["M9", 86.4, 16.2], ["M9", 75.6, 21.6], ["M9", 81, 21.6], ["M9", 86.4, 21.6],
    ["M9", 75.6, 75.6], ["M9", 81, 75.6], ["M9", 86.4, 75.6], ["M9", 75.6, 81], ["M9", 81, 81], ["M9", 86.4, 81], ["M9", 75.6, 86.4], ["M9", 81, 86.4], ["M9", 86.4, 86.4],
    ["M9", 75.6, 140.4], ["M9", 81, 140.4], ["M9", 86.4, 140.4], ["M9", 75.6, 145.8], ["M9", 81, 145.8], ["M9", 86.4, 145.8], ["M9", 75.6, 151.2], ["M9", 81, 151.2], ["M9", 86.4, 151.2],
    ["M9", 108, 43.2], ["M9", 113.4, 43.2], ["M9", 118.8, 43.2], ["M9", 108, 48.6], ["M9", 113.4, 48.6], ["M9", 118.8, 48.6], ["M9", 108, 54], ["M9", 113.4, 54], ["M9", 118.8, 54],
    ["M9", 108, 108], ["M9", 113.4, 108], ["M9", 118.8, 108], ["M9", 108, 113.4], ["M9", 113.4, 113.4], ["M9", 118.8, 113.4], ["M9", 108, 118.8], ["M9", 113.4, 118.8], ["M9", 118.8, 118.8],
    ["M9", 108, 172.8], ["M9", 113.4, 172.8], ["M9", 118.8, 172.8], ["M9", 108, 178.2], ["M9", 113.4, 178.2], ["M9", 118.8, 178.2], ["M9", 108, 183.6], ["M9", 113.4, 183.6], ["M9", 118.8, 183.6],
    ["M9", 140.4, 10.8], ["M9", 145.8, 10.8], ["M9", 151.2, 10.8], ["M9", 140.4, 16.2], ["M9", 145.8, 16.2], ["M9", 151.2, 16.2], ["M9", 140.4, 21.6], ["M9", 145.8, 21.6], ["M9", 151.2, 21.6],
    ["M9", 140.4, 75.6], ["M9", 145.8, 75.6], ["M9", 151.2, 75.6], ["M9", 140.4, 81], ["M9", 145.8, 81], ["M9", 151.2, 81], ["M9", 140.4, 86.4], ["M9", 145.8, 86.4], ["M9", 151.2, 86.4],
    ["M9", 140.4, 140.4], ["M9", 145.8, 140.4], ["M9", 151.2, 140.4], ["M9", 140.4, 145.8], ["M9", 145.8, 145.8], ["M9", 151.2, 145.8], ["M9", 140.4, 151.2], ["M9", 145.8, 151.2], ["M9", 151.2, 151.2],
    ["M9", 172.8, 43.2], ["M9", 178.2, 43.2], ["M9", 183.6, 43.2], ["M9", 172.8, 48.6], ["M9", 178.2, 48.6], ["M9", 183.6, 48.6], ["M9", 172.8, 54], ["M9", 178.2, 54], ["M9", 183.6, 54],
    ["M9", 172.8, 108], ["M9", 178.2, 108], ["M9", 183.6, 108], ["M9", 172.8, 113.4], ["M9", 178.2, 113.4], ["M9", 183.6, 113.4], ["M9", 172.8, 118.8], ["M9", 178.2, 118.8], ["M9", 183.6, 118.8],
    ["M9", 172.8, 172.8], ["M9", 178.2, 172.8], ["M9", 183.6, 172.8], ["M9", 172.8, 178.2], ["M9", 178.2, 178.2], ["M9", 183.6, 178.2], ["M9", 172.8, 183.6], ["M9", 178.2, 183.6], ["M9", 183.6, 183.6],
    ["M9", 205.2, 10.8], ["M9", 210.6, 10.8], ["M9", 216, 10.8], ["M9", 205.2, 16.2], ["M9", 210.6, 16.2], ["M9", 216, 16.2], ["M9", 205.2, 21.6], ["M9", 210.6, 21.6], ["M9", 216, 21.6],
    ["M9", 205.2, 75.6], ["M9", 210.6, 75.6], ["M9", 216, 75.6], ["M9", 205.2, 81], ["M9", 210.6, 81], ["M9", 216, 81], ["M9", 205.2, 86.4], ["M9", 210.6, 86.4], ["M9", 216, 86.4],
    ["M9", 205.2, 140.4], ["M9", 210.6, 140.4], ["M9", 216, 140.4], ["M9", 205.2, 145.8], ["M9", 210.6, 145.8], ["M9", 216, 145.8], ["M9", 205.2, 151.2], ["M9", 210.6, 151.2], ["M9", 216, 151.2],
    ["M9", 237.6, 43.2], ["M9", 243, 43.2], ["M9", 248.4, 43.2], ["M9", 237.6, 48.6], ["M9", 243, 48.6], ["M9", 248.4, 48.6], ["M9", 237.6, 54], ["M9", 243, 54], ["M9", 248.4, 54],
    ["M9", 237.6, 108], ["M9", 243, 108], ["M9", 248.4, 108], ["M9", 237.6, 113.4], ["M9", 243, 113.4], ["M9", 248.4, 113.4], ["M9", 237.6, 118.8], ["M9", 243, 118.8], ["M9", 248.4, 118.8],
    ["M9", 237.6, 172.8], ["M9", 243, 172.8], ["M9", 248.4, 172.8], ["M9", 237.6, 178.2], ["M9", 243, 178.2], ["M9", 248.4, 178.2], ["M9", 237.6, 183.6], ["M9", 243, 183.6], ["M9", 248.4, 183.6],
    ["M9", 270, 10.8], ["M9", 275.4, 10.8], ["M9", 280.8, 10.8], ["M9", 270, 16.2], ["M9", 275.4, 16.2], ["M9", 280.8, 16.2], ["M9", 270, 21.6], ["M9", 275.4, 21.6], ["M9", 280.8, 21.6],
    ["M9", 270, 75.6], ["M9", 275.4, 75.6], ["M9", 280.8, 75.6], ["M9", 270, 81], ["M9", 275.4, 81], ["M9", 280.8, 81], ["M9", 270, 86.4], ["M9", 275.4, 86.4], ["M9", 280.8, 86.4],
    ["M9", 270, 140.4], ["M9", 275.4, 140.4], ["M9", 280.8, 140.4], ["M9", 270, 145.8], ["M9", 275.4, 145.8], ["M9", 280.8, 145.8], ["M9", 270, 151.2], ["M9", 275.4, 151.2], ["M9", 280.8, 151.2],
    ["M9", 302.4, 43.2], ["M9", 307.8, 43.2], ["M9", 313.2, 43.2], ["M9", 302.4, 48.6], ["M9", 307.8, 48.6], ["M9", 313.2, 48.6], ["M9", 302.4, 54], ["M9", 307.8, 54], ["M9", 313.2, 54],
    ["M9", 302.4, 108], ["M9", 307.8, 108], ["M9", 313.2, 108], ["M9", 302.4, 113.4], ["M9", 307.8, 113.4], ["M9", 313.2, 113.4], ["M9", 302.4, 118.8], ["M9", 307.8, 118.8], ["M9", 313.2, 118.8],
    ["M9", 302.4, 172.8], ["M9", 307.8, 172.8], ["M9", 313.2, 172.8], ["M9", 302.4, 178.2], ["M9", 307.8, 178.2], ["M9", 313.2, 178.2], ["M9", 302.4, 183.6], ["M9", 307.8, 183.6], ["M9", 313.2, 183.6],
]
VSS = [
    ["M9", 13.5, 45.9], ["M9", 18.9, 45.9], ["M9", 24.3, 45.9], ["M9", 13.5, 51.3], ["M9", 18.9, 51.3], ["M9", 24.3, 51.3], ["M9", 13.5, 56.7], ["M9", 18.9, 56.7], ["M9", 24.3, 56.7],
    ["M9", 13.5, 110.7], ["M9", 18.9, 110.7], ["M9", 24.3, 110.7], ["M9", 13.5, 116.1], ["M9", 18.9, 116.1], ["M9", 24.3, 116.1], ["M9", 13.5, 121.5], ["M9", 18.9, 121.5], ["M9", 24.3, 121.5],
    ["M9", 13.5, 175.5], ["M9", 18.9, 175.5], ["M9", 24.3, 175.5], ["M9", 13.5, 180.9], ["M9", 18.9, 180.9], ["M9", 24.3, 180.9], ["M9", 13.5, 186.3], ["M9", 18.9, 186.3], ["M9", 24.3, 186.3],
    ["M9", 45.9, 13.5], ["M9", 51.3, 13.5], ["M9", 56.7, 13.5], ["M9", 45.9, 18.9], ["M9", 51.3, 18.9], ["M9", 56.7, 18.9], ["M9", 45.9, 24.3], ["M9", 51.3, 24.3], ["M9", 56.7, 24.3],
    ["M9", 45.9, 78.3], ["M9", 51.3, 78.3], ["M9", 56.7, 78.3], ["M9", 45.9, 83.7], ["M9", 51.3, 83.7], ["M9", 56.7, 83.7], ["M9", 45.9, 89.1], ["M9", 51.3, 89.1], ["M9", 56.7, 89.1],
    ["M9", 45.9, 143.1], ["M9", 51.3, 143.1], ["M9", 56.7, 143.1], ["M9", 45.9, 148.5], ["M9", 51.3, 148.5], ["M9", 56.7, 148.5], ["M9", 45.9, 153.9], ["M9", 51.3, 153.9], ["M9", 56.7, 153.9],
    ["M9", 78.3, 45.9], ["M9", 83.7, 45.9], ["M9", 89.1, 45.9], ["M9", 78.3, 51.3], ["M9", 83.7, 51.3], ["M9", 89.1, 51.3], ["M9", 78.3, 56.7], ["M9", 83.7, 56.7], ["M9", 89.1, 56.7],
    ["M9", 78.3, 110.7], ["M9", 83.7, 110.7], ["M9", 89.1, 110.7], ["M9", 78.3, 116.1], ["M9", 83.7, 116.1], ["M9", 89.1, 116.1], ["M9", 78.3, 121.5], ["M9", 83.7, 121.5], ["M9", 89.1, 121.5],
    ["M9", 78.3, 175.5], ["M9", 83.7, 175.5], ["M9", 89.1, 175.5], ["M9", 78.3, 180.9], ["M9", 83.7, 180.9], ["M9", 89.1, 180.9], ["M9", 78.3, 186.3], ["M9", 83.7, 186.3], ["M9", 89.1, 186.3],
    ["M9", 110.7, 13.5], ["M9", 116.1, 13.5], ["M9", 121.5, 13.5], ["M9", 110.7, 18.9], ["M9", 116.1, 18.9], ["M9", 121.5, 18.9], ["M9", 110.7, 24.3], ["M9", 116.1, 24.3], ["M9", 121.5, 24.3],
    ["M9", 110.7, 78.3], ["M9", 116.1, 78.3], ["M9", 121.5, 78.3], ["M9", 110.7, 83.7], ["M9", 116.1, 83.7], ["M9", 121.5, 83.7], ["M9", 110.7, 89.1], ["M9", 116.1, 89.1], ["M9", 121.5, 89.1],
    ["M9", 110.7, 143.1], ["M9", 116.1, 143.1], ["M9", 121.5, 143.1], ["M9", 110.7, 148.5], ["M9", 116.1, 148.5], ["M9", 121.5, 148.5], ["M9", 110.7, 153.9], ["M9", 116.1, 153.9], ["M9", 121.5, 153.9],
    ["M9", 143.1, 45.9], ["M9", 148.5, 45.9], ["M9", 153.9, 45.9], ["M9", 143.1, 51.3], ["M9", 148.5, 51.3], ["M9", 153.9, 51.3], ["M9", 143.1, 56.7], ["M9", 148.5, 56.7], ["M9", 153.9, 56.7],
    ["M9", 143.1, 110.7], ["M9", 148.5, 110.7], ["M9", 153.9, 110.7], ["M9", 143.1, 116.1], ["M9", 148.5, 116.1], ["M9", 153.9, 116.1], ["M9", 143.1, 121.5], ["M9", 148.5, 121.5], ["M9", 153.9, 121.5],
    ["M9", 143.1, 175.5], ["M9", 148.5, 175.5], ["M9", 153.9, 175.5], ["M9", 143.1, 180.9], ["M9", 148.5, 180.9], ["M9", 153.9, 180.9], ["M9", 143.1, 186.3], ["M9", 148.5, 186.3], ["M9", 153.9, 186.3],
    ["M9", 175.5, 13.5], ["M9", 180.9, 13.5], ["M9", 186.3, 13.5], ["M9", 175.5, 18.9], ["M9", 180.9, 18.9], ["M9", 186.3, 18.9], ["M9", 175.5, 24.3], ["M9", 180.9, 24.3], ["M9", 186.3, 24.3],
    ["M9", 175.5, 78.3], ["M9", 180.9, 78.3], ["M9", 186.3, 78.3], ["M9", 175.5, 83.7], ["M9", 180.9, 83.7], ["M9", 186.3, 83.7], ["M9", 175.5, 89.1], ["M9", 180.9, 89.1], ["M9", 186.3, 89.1],
    ["M9", 175.5, 143.1], ["M9", 180.9, 143.1], ["M9", 186.3, 143.1], ["M9", 175.5, 148.5], ["M9", 180.9, 148.5], ["M9", 186.3, 148.5], ["M9", 175.5, 153.9], ["M9", 180.9, 153.9], ["M9", 186.3, 153.9],
    ["M9", 207.9, 45.9], ["M9", 213.3, 45.9], ["M9", 218.7, 45.9], ["M9", 207.9, 51.3], ["M9", 213.3, 51.3], ["M9", 218.7, 51.3], ["M9", 207.9, 56.7], ["M9", 213.3, 56.7], ["M9", 218.7, 56.7],
    ["M9", 207.9, 110.7], ["M9", 213.3, 110.7], ["M9", 218.7, 110.7], ["M9", 207.9, 116.1], ["M9", 213.3, 116.1], ["M9", 218.7, 116.1], ["M9", 207.9, 121.5], ["M9", 213.3, 121.5], ["M9", 218.7, 121.5],
    ["M9", 207.9, 175.5], ["M9", 213.3, 175.5], ["M9", 218.7, 175.5], ["M9", 207.9, 180.9], ["M9", 213.3, 180.9], ["M9", 218.7, 180.9], ["M9", 207.9, 186.3], ["M9", 213.3, 186.3], ["M9", 218.7, 186.3],
    ["M9", 240.3, 13.5], ["M9", 245.7, 13.5], ["M9", 251.1, 13.5], ["M9", 240.3, 18.9], ["M9", 245.7, 18.9], ["M9", 251.1, 18.9], ["M9", 240.3, 24.3], ["M9", 245.7, 24.3], ["M9", 251.1, 24.3],
    ["M9", 240.3, 78.3], ["M9", 245.7, 78.3], ["M9", 251.1, 78.3], ["M9", 240.3, 83.7], ["M9", 245.7, 83.7], ["M9", 251.1, 83.7], ["M9", 240.3, 89.1], ["M9", 245.7, 89.1], ["M9", 251.1, 89.1],
    ["M9", 240.3, 143.1], ["M9", 245.7, 143.1], ["M9", 251.1, 143.1], ["M9", 240.3, 148.5], ["M9", 245.7, 148.5], ["M9", 251.1, 148.5], ["M9", 240.3, 153.9], ["M9", 245.7, 153.9], ["M9", 251.1, 153.9],
    ["M9", 272.7, 45.9], ["M9", 278.1, 45.9], ["M9", 283.5, 45.9], ["M9", 272.7, 51.3], ["M9", 278.1, 51.3], ["M9", 283.5, 51.3], ["M9", 272.7, 56.7], ["M9", 278.1, 56.7], ["M9", 283.5, 56.7],
    ["M9", 272.7, 110.7], ["M9", 278.1, 110.7], ["M9", 283.5, 110.7], ["M9", 272.7, 116.1], ["M9", 278.1, 116.1], ["M9", 283.5, 116.1], ["M9", 272.7, 121.5], ["M9", 278.1, 121.5], ["M9", 283.5, 121.5],
    ["M9", 272.7, 175.5], ["M9", 278.1, 175.5], ["M9", 283.5, 175.5], ["M9", 272.7, 180.9], ["M9", 278.1, 180.9], ["M9", 283.5, 180.9], ["M9", 272.7, 186.3], ["M9", 278.1, 186.3], ["M9", 283.5, 186.3],
    ["M9", 305.1, 13.5], ["M9", 310.5, 13.5], ["M9", 315.9, 13.5], ["M9", 305.1, 18.9], ["M9", 310.5, 18.9], ["M9", 315.9, 18.9], ["M9", 305.1, 24.3], ["M9", 310.5, 24.3], ["M9", 315.9, 24.3],
    ["M9", 305.1, 78.3], ["M9", 310.5, 78.3], ["M9", 315.9, 78.3], ["M9", 305.1, 83.7], ["M9", 310.5, 83.7], ["M9", 315.9, 83.7], ["M9", 305.1, 89.1], ["M9", 310.5, 89.1], ["M9", 315.9, 89.1],
    ["M9", 305.1, 143.1], ["M9", 310.5, 143.1], ["M9", 315.9, 143.1], ["M9", 305.1, 148.5], ["M9", 310.5, 148.5], ["M9", 315.9, 148.5], ["M9", 305.1, 153.9], ["M9", 310.5, 153.9], ["M9", 315.9, 153.9],
]

[[coverage.exclude]]
module = "ring_access"
text = ["default: begin"]
reason = "the engine state is reset to IDLE and is only ever given one of its five named codes, so the three spare codes never occur"

[[coverage.exclude]]
module = "event_cross"
text = ["if (reject_base != 8'hff) begin"]
reason = "one handshake cycle of the event crossing takes at most about 122 clk cycles at 1.4 GHz (110 at 1.25 GHz), so at one check per cycle the reject count never reaches the 255 at which it holds"

# reset pins, each into its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.stage"]
modes = ["func", "shift"]
stages = 3
reason = "asynchronous core reset pin, synchronized on clk in assertion and release to give core_rst"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_sync.stage"]
modes = ["func", "shift"]
stages = 2
reason = "asynchronous ring reset pin, synchronized on ring_clk in assertion and release to give ring_rst"

# handshake requests and acknowledges into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_ring_node.event_acknowledge", "u_reset_control.ring_request", "u_reset_control.u_core_request_sync.stage[1]"]
stages = 3
reason = "single bits of four-phase handshakes (ring access request, event acknowledge, ring reset request, core reset request seen), each into a three-stage sync_cell on clk"

# handshake requests and acknowledges into ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_access.access_acknowledge", "u_event_cross.event_request", "u_reset_control.core_request", "u_reset_control.u_ring_request_sync.stage[2]"]
stages = 2
reason = "single bits of four-phase handshakes (ring access acknowledge, event request, core reset request, ring reset request seen), each into a two-stage sync_cell on ring_clk"

# ring access words into clk
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_wdata"]
reason = "held by the ring node from before the access request rises until the acknowledge returns, and captured only when the synchronized request starts the access engine"

# access replies into ring_clk
[[crossing]]
scheme = "qualified"
from = ["u_ring_access.access_error", "u_ring_access.access_rdata"]
reason = "held by the core half while the acknowledge is high, and queued as a reply only once the synchronized acknowledge is seen"

# event messages into ring_clk
[[crossing]]
scheme = "qualified"
from = ["u_event_cross.event_count", "u_event_cross.event_bits"]
reason = "held by the core half from before the event request rises until the acknowledge returns, and taken only when the synchronized request arrives"

# ports that the interface defines as 0 or unused
[[allow]]
what = "unread_input"
names = [
    "desc_tdata[11]", "desc_tdata[14]", "desc_tdata[15]", "desc_tdata[16]", "desc_tdata[17]", "desc_tdata[18]", "desc_tdata[19]", "desc_tdata[20]",
    "desc_tdata[21]", "desc_tdata[22]", "desc_tdata[23]", "desc_tdata[24]", "desc_tdata[25]", "desc_tdata[26]", "desc_tdata[27]", "desc_tdata[28]",
    "desc_tdata[29]", "desc_tdata[30]", "desc_tdata[31]", "desc_tdata[112]", "desc_tdata[113]", "desc_tdata[114]", "desc_tdata[115]", "desc_tdata[116]",
    "desc_tdata[117]", "desc_tdata[118]", "desc_tdata[119]", "desc_tdata[120]", "desc_tdata[121]", "desc_tdata[122]", "desc_tdata[123]", "desc_tdata[124]",
    "desc_tdata[125]", "desc_tdata[126]", "desc_tdata[127]", "doorbell_data[11]", "doorbell_data[12]", "doorbell_data[13]", "doorbell_data[14]", "doorbell_data[15]",
    "doorbell_data[24]", "doorbell_data[25]", "doorbell_data[26]", "doorbell_data[27]", "doorbell_data[28]", "doorbell_data[29]", "doorbell_data[30]", "doorbell_data[31]",
    "rsp_tdata[13]", "rsp_tdata[14]", "rsp_tdata[15]", "rsp_tdata[192]", "rsp_tdata[193]", "rsp_tdata[194]", "rsp_tdata[195]", "rsp_tdata[196]",
    "rsp_tdata[197]", "rsp_tdata[198]", "rsp_tdata[199]", "rsp_tdata[200]", "rsp_tdata[201]", "rsp_tdata[202]", "rsp_tdata[203]", "rsp_tdata[204]",
    "rsp_tdata[205]", "rsp_tdata[206]", "rsp_tdata[207]", "rsp_tdata[208]", "rsp_tdata[209]", "rsp_tdata[210]", "rsp_tdata[211]", "rsp_tdata[212]",
    "rsp_tdata[213]", "rsp_tdata[214]", "rsp_tdata[215]", "rsp_tdata[216]", "rsp_tdata[217]", "rsp_tdata[218]", "rsp_tdata[219]", "rsp_tdata[220]",
    "rsp_tdata[221]", "rsp_tdata[222]", "rsp_tdata[223]", "rsp_tdata[224]", "rsp_tdata[225]", "rsp_tdata[226]", "rsp_tdata[227]", "rsp_tdata[228]",
    "rsp_tdata[229]", "rsp_tdata[230]", "rsp_tdata[231]", "rsp_tdata[232]", "rsp_tdata[233]", "rsp_tdata[234]", "rsp_tdata[235]", "rsp_tdata[236]",
    "rsp_tdata[237]", "rsp_tdata[238]", "rsp_tdata[239]", "rsp_tdata[240]", "rsp_tdata[241]", "rsp_tdata[242]", "rsp_tdata[243]", "rsp_tdata[244]",
    "rsp_tdata[245]", "rsp_tdata[246]", "rsp_tdata[247]", "rsp_tdata[248]", "rsp_tdata[249]", "rsp_tdata[250]", "rsp_tdata[251]", "rsp_tdata[252]",
    "rsp_tdata[253]", "rsp_tdata[254]", "rsp_tdata[255]", "send_cpl_data[11]", "send_cpl_data[12]", "send_cpl_data[13]", "send_cpl_data[14]", "send_cpl_data[15]",
    "send_cpl_data[24]", "send_cpl_data[25]", "send_cpl_data[26]", "send_cpl_data[27]", "send_cpl_data[28]", "send_cpl_data[29]", "send_cpl_data[30]", "send_cpl_data[31]",
    "send_cpl_data[32]", "send_cpl_data[33]", "send_cpl_data[34]", "send_cpl_data[35]", "send_cpl_data[36]", "send_cpl_data[37]", "send_cpl_data[38]", "send_cpl_data[39]",
    "send_cpl_data[40]", "send_cpl_data[41]", "send_cpl_data[42]", "send_cpl_data[43]", "send_cpl_data[44]", "send_cpl_data[45]", "send_cpl_data[46]", "send_cpl_data[47]",
    "send_cpl_data[48]", "send_cpl_data[49]", "send_cpl_data[50]", "send_cpl_data[51]", "send_cpl_data[52]", "send_cpl_data[53]", "send_cpl_data[54]", "send_cpl_data[55]",
    "send_cpl_data[56]", "send_cpl_data[57]", "send_cpl_data[58]", "send_cpl_data[59]", "send_cpl_data[60]", "send_cpl_data[61]", "send_cpl_data[62]", "send_cpl_data[63]",
    "check_data[123]", "check_data[124]", "check_data[125]", "check_data[126]",
]
reason = "fields that the interface specification defines as 0: descriptor bits 11, 31:14 and 127:112, doorbell 15:11 and 31:24, response 15:13 and 255:192, send completion 15:11 and 63:24, check 126:123"

[[allow]]
what = "unread_input"
names = [
    "doorbell_data[10]", "send_cpl_data[10]", "desc_tdata[10]", "check_data[122]",
]
reason = "bit 10 of the connection number of doorbells, send completions, descriptors and checks, which the block takes modulo CONNECTIONS = 1,024 (a response keeps its bit 10 for the task completion)"

[[allow]]
what = "unread_input"
names = [
    "desc_tdata[256]", "desc_tdata[257]", "desc_tdata[258]", "desc_tdata[259]", "desc_tdata[260]", "desc_tdata[261]", "desc_tdata[262]", "desc_tdata[263]",
    "desc_tdata[264]", "desc_tdata[265]", "desc_tdata[266]", "desc_tdata[267]", "desc_tdata[268]", "desc_tdata[269]", "desc_tdata[270]", "desc_tdata[271]",
    "desc_tdata[272]", "desc_tdata[273]", "desc_tdata[274]", "desc_tdata[275]", "desc_tdata[276]", "desc_tdata[277]", "desc_tdata[278]", "desc_tdata[279]",
    "desc_tdata[280]", "desc_tdata[281]", "desc_tdata[282]", "desc_tdata[283]", "desc_tdata[284]", "desc_tdata[285]", "desc_tdata[286]", "desc_tdata[287]",
    "desc_tdata[320]", "desc_tdata[321]", "desc_tdata[322]", "desc_tdata[323]", "desc_tdata[324]", "desc_tdata[325]", "desc_tdata[326]", "desc_tdata[327]",
    "desc_tdata[328]", "desc_tdata[329]", "desc_tdata[330]", "desc_tdata[331]", "desc_tdata[332]", "desc_tdata[333]", "desc_tdata[334]", "desc_tdata[335]",
    "desc_tdata[336]", "desc_tdata[337]", "desc_tdata[338]", "desc_tdata[339]", "desc_tdata[340]", "desc_tdata[341]", "desc_tdata[342]", "desc_tdata[343]",
    "desc_tdata[344]", "desc_tdata[345]", "desc_tdata[346]", "desc_tdata[347]", "desc_tdata[348]", "desc_tdata[349]", "desc_tdata[350]", "desc_tdata[351]",
]
reason = "template bytes 16 to 19 (Initiator Task Tag) and 24 to 27 (CmdSN) of the BHS, which the block replaces with the task tag and the connection's CmdSN"

[[allow]]
what = "unread_input"
names = ["desc_tlast", "rsp_tlast"]
reason = "every descriptor and response is one beat, and a beat with tlast = 0 is still taken whole (interface specification)"

[[allow]]
what = "constant_output"
names = [
    "fetch_data[11]", "fetch_data[12]", "fetch_data[13]", "fetch_data[14]", "fetch_data[15]", "fetch_data[16]", "fetch_data[17]", "fetch_data[18]",
    "fetch_data[19]", "fetch_data[20]", "fetch_data[21]", "fetch_data[22]", "fetch_data[23]", "fetch_data[24]", "fetch_data[25]", "fetch_data[26]",
    "fetch_data[27]", "fetch_data[28]", "fetch_data[29]", "fetch_data[30]", "fetch_data[31]", "wreq_tdata[384]", "wreq_tdata[385]", "wreq_tdata[386]",
    "wreq_tdata[387]", "wreq_tdata[388]", "wreq_tdata[389]", "wreq_tdata[390]", "wreq_tdata[391]", "wreq_tdata[392]", "wreq_tdata[393]", "wreq_tdata[394]",
    "wreq_tdata[395]", "wreq_tdata[396]", "wreq_tdata[397]", "wreq_tdata[398]", "wreq_tdata[399]", "wreq_tdata[400]", "wreq_tdata[401]", "wreq_tdata[402]",
    "wreq_tdata[403]", "wreq_tdata[404]", "wreq_tdata[405]", "wreq_tdata[406]", "wreq_tdata[407]", "wreq_tdata[408]", "wreq_tdata[409]", "wreq_tdata[410]",
    "wreq_tdata[411]", "wreq_tdata[412]", "wreq_tdata[413]", "wreq_tdata[414]", "wreq_tdata[415]", "wreq_tdata[416]", "wreq_tdata[417]", "wreq_tdata[418]",
    "wreq_tdata[419]", "wreq_tdata[420]", "wreq_tdata[421]", "wreq_tdata[422]", "wreq_tdata[423]", "wreq_tdata[424]", "wreq_tdata[425]", "wreq_tdata[426]",
    "wreq_tdata[427]", "wreq_tdata[428]", "wreq_tdata[429]", "wreq_tdata[430]", "wreq_tdata[431]", "wreq_tdata[432]", "wreq_tdata[433]", "wreq_tdata[434]",
    "wreq_tdata[435]", "wreq_tdata[436]", "wreq_tdata[437]", "wreq_tdata[438]", "wreq_tdata[439]", "wreq_tdata[440]", "wreq_tdata[441]", "wreq_tdata[442]",
    "wreq_tdata[443]", "wreq_tdata[444]", "wreq_tdata[445]", "wreq_tdata[446]", "wreq_tdata[447]", "wreq_tdata[448]", "wreq_tdata[449]", "wreq_tdata[450]",
    "wreq_tdata[451]", "wreq_tdata[452]", "wreq_tdata[453]", "wreq_tdata[454]", "wreq_tdata[455]", "wreq_tdata[456]", "wreq_tdata[457]", "wreq_tdata[458]",
    "wreq_tdata[459]", "wreq_tdata[460]", "wreq_tdata[461]", "wreq_tdata[462]", "wreq_tdata[463]", "wreq_tdata[464]", "wreq_tdata[465]", "wreq_tdata[466]",
    "wreq_tdata[467]", "wreq_tdata[468]", "wreq_tdata[469]", "wreq_tdata[470]", "wreq_tdata[471]", "wreq_tdata[472]", "wreq_tdata[473]", "wreq_tdata[474]",
    "wreq_tdata[475]", "wreq_tdata[476]", "wreq_tdata[477]", "wreq_tdata[478]", "wreq_tdata[479]", "wreq_tdata[480]", "wreq_tdata[481]", "wreq_tdata[482]",
    "wreq_tdata[483]", "wreq_tdata[484]", "wreq_tdata[485]", "wreq_tdata[486]", "wreq_tdata[487]", "wreq_tdata[488]", "wreq_tdata[489]", "wreq_tdata[490]",
    "wreq_tdata[491]", "wreq_tdata[492]", "wreq_tdata[493]", "wreq_tdata[494]", "wreq_tdata[495]", "wreq_tdata[496]", "wreq_tdata[497]", "wreq_tdata[498]",
    "wreq_tdata[499]", "wreq_tdata[500]", "wreq_tdata[501]", "wreq_tdata[502]", "wreq_tdata[503]", "wreq_tdata[504]", "wreq_tdata[505]", "wreq_tdata[506]",
    "wreq_tdata[507]", "wreq_tdata[508]", "wreq_tdata[509]", "wreq_tdata[510]", "wreq_tdata[511]", "task_cpl_tlast",
]
reason = "fields that the interface specification defines as 0 (fetch request bits 31:11, work request beat bits 511:384), and tlast of the one-beat task completion, always 1"
