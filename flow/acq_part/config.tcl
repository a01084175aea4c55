# FLOORPLAN
set utilization 0.62
set core_margin 4.0              ;# die edge to core, room for pin access
set bank_channel 60.0            ;# between the facing pin edges of the bank rows
set bank_gap 60.0                ;# channel between the two bank columns

proc macro_halo {master} {
  global sram_halo
  return $sram_halo
}

# PINS
set pin_pitch 1.44               ;# three Metal4 tracks
set pin_corner_gap 20.0          ;# from the north-east corner of the core

# NON-SCAN FLOPS
set non_scan {}

# SCAN
set scan_enable {port scan_en}

# POWER
set supply_pin_layers TopMetal1
