# electrical limits of the top's repair, sourced after the SDC
# The partition's timing view gives its input pins no slew limit, so the repair
# left long nets into a partition unbuffered: at global route a west scan input
# drove 500 um to the east partition with 1.5 to 2.2 ns of slew at its pin. The
# flow therefore holds every pin to the cells' own 320 ps and buffers any wire
# longer than 150 um.
set_max_transition 320 [current_design]
set max_wire_length 150
