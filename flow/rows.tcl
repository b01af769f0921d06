# Rows stop at the macro edges; the halos are placement blockages made
# with the macro placement.
cut_rows
