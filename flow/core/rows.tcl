# Row cutting beside the macros

# Cut the rows 4 um clear of each macro's sides
# The dual-port SRAMs have their N-well 1.76 um inside the left edge, so rows that
# ran up to the edge left a P-well gap narrower than the 1.8 um rule (NW.b1).
cut_rows -halo_width_x 4 -halo_width_y 0
