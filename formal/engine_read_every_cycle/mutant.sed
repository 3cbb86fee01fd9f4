s/^  assign engine_read = restore_read | load_read;/  assign engine_read = restore_read | 1'b1;/
