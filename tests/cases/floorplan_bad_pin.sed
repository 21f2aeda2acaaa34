/^ *- in_data\[0\] /,/PLACED/ s/LAYER M4/LAYER M5/
