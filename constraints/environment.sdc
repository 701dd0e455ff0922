# Drivers and loads

# The hand-off timing models are written with clock_port_drivers at 0, because write_timing_model adds the clock
# driver's delay to every arc of the model.
if {![info exists ::clock_port_drivers] || $::clock_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_nbr scan_clk}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {rst_* test_mode scan_en scan_in* n_* s_* w_* e_*}]
set_load 4 [all_outputs]

# Derates

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical Liberty view, so its delays carry twice the derate of the other cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
