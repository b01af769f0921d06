# Rows stop at the macro edges. The halos are placement blockages made with
# the macro placement.
cut_rows
