set macro_halo 30.0
