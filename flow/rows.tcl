# Brno-IST rows

# Cut the rows 2.5 um clear of every macro
# The macros' NWell reaches their outline, and a cell's NWell reaches 0.39 um
# past its row and 0.24 um past its side. The row just above the north macros
# stood 2.18 um off their edge, which left 1.79 um of PWell against the 1.8 um
# of NW.b1 along the whole row. At 2.5 um every row and corner keeps 1.8 um.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5
