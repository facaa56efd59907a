# 6_final_spare_cells.tsv whose cluster 00 lost its tie-low cell
/^spare_00_tielo\t/d
