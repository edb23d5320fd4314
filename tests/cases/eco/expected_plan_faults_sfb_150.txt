short_bus not exactly the 33 DAC ports out_valid and out_data[0] to out_data[31]
short_bus the pin order misses 1 of the 33 DAC ports on the east edge: out_data[31]
short_bus the pin order lists DAC ports more than once: out_data[30]
north_window pin out_data[7] at y = 733.32 um is outside the ECO window
tap_rows the row of pin out_data[6] at y = 502.32 um does not reach the core's east edge
