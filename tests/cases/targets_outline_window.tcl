# A window that no outline near 2:1 meets, so that the outline check fails
set outline_ratio {2.5 3.0}
