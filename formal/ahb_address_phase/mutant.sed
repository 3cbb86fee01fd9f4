s/^  assign address_phase = state == IDLE || state == ERROR_SECOND;/  assign address_phase = 1'b1 || state == ERROR_SECOND;/
