0,/^u_tile\[3\]\.u_slice\//{/^u_tile\[3\]\.u_slice\//d}
