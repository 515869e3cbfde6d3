# Manitou-PMON sign-off settings shared by the base, the ECO levels and the
# speed grade; the modes, which set the period, are in signoff/pmon_modes.toml
# and signoff/pmon_fast.toml

# Kit macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "outside pins, each taken through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_request", "u_apb.core_reset_acknowledge", "u_regs.core_acknowledge", "u_regs.core_interrupt", "u_regs.core_reset_flag"]
reason = "the four-phase handshake's request and acknowledge, the core reset flag and its acknowledge, and the core's interrupt line, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_address", "u_apb.core_write", "u_apb.core_write_data"]
reason = "address, direction and write data are held stable while the request is up, and the core samples them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["u_apb.prdata"]
reason = "the core holds its read data while the acknowledge is up, and the APB side takes it only after its synchronized acknowledge rises"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, and the interface ignores bits 1:0"

[[allow]]
what = "unread_input"
names = ["pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field lies above bit 8 (CTRL.RESULT_HOLD and CORE_RESET.IRQ_ENABLE are the highest); the bits are reserved"
