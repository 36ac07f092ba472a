set slvt_share_limit 0.05
set planned_cells 48000
