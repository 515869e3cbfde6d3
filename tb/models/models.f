tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/ICGx1_ASAP7_75t_L.sv
