# Wrong on purpose: 16 by 5 clusters, one row fewer than the flow places
set spare_grid {16 5}
