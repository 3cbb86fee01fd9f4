set supply_pins {VDD VSS_CORE}
