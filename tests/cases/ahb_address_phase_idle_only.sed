s/^  assign address_phase = state == IDLE || state == ERROR_SECOND;/  assign address_phase = state == IDLE;/
