[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/hallstatt_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/hallstatt_iso.sdc"]

[[macro]]
name = "iso_tile"
lef = "build/iso_tile/views/iso_tile.lef"
gds = "build/iso_tile/results/asap7/iso_tile/base/6_final.gds"
lib = { slow = "build/iso_tile/views/iso_tile_ss.lib", typical = "build/iso_tile/views/iso_tile_tt.lib", fast = "build/iso_tile/views/iso_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "iso_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; the tiles' scan inputs, tied low in the RTL, are then wired into the chains, and a tile reads them only with scan_en high"
