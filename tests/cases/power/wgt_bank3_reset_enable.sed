s/^\(\s*\)enable_q <= '0;/\1enable_q <= 4'b1000;/
