# Rows around the macros

# A row gap of one site row around each SRAM and the matcher keeps cells off
# their pin edges, so that every pin keeps its access.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
