# Row cutting beside the macros

# Cut the rows 4 um clear of each macro's sides and 2.5 um clear of its ends
# The dual-port SRAMs have their N-well 1.76 um inside the left edge (NW.b1),
# as in release 1.0. The derivative's north macros also stand 2.18 um above
# an unflipped row. Its N-well reaches 0.39 um past the row and the macros'
# 0.23 um below their edge, which left 1.57 um against the rule's 1.8 um
# (NW.b1, make signoff on 6a20eea).
cut_rows -halo_width_x 4 -halo_width_y 2.5
