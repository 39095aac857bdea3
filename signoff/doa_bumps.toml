# M9 bump sites, one VDD and one VSS in every cell of at most 50 x 50 um of the outline.
# Written by scripts/bump_sites.py for a die of 252.34 x 158.22 um.

[power]
sources.VDD = [["M9", 19.030, 19.777], ["M9", 44.030, 19.777], ["M9", 94.030, 19.777], ["M9", 144.030, 19.777], ["M9", 169.030, 19.777], ["M9", 219.030, 19.777], ["M9", 19.030, 59.332], ["M9", 44.030, 59.332], ["M9", 94.030, 59.332], ["M9", 144.030, 59.332], ["M9", 169.030, 59.332], ["M9", 219.030, 59.332], ["M9", 19.030, 98.887], ["M9", 44.030, 98.887], ["M9", 94.030, 98.887], ["M9", 144.030, 98.887], ["M9", 169.030, 98.887], ["M9", 219.030, 98.887], ["M9", 19.030, 138.442], ["M9", 44.030, 138.442], ["M9", 94.030, 138.442], ["M9", 144.030, 138.442], ["M9", 169.030, 138.442], ["M9", 219.030, 138.442]]
sources.VSS = [["M9", 6.530, 19.777], ["M9", 56.530, 19.777], ["M9", 106.530, 19.777], ["M9", 131.530, 19.777], ["M9", 181.530, 19.777], ["M9", 231.530, 19.777], ["M9", 6.530, 59.332], ["M9", 56.530, 59.332], ["M9", 106.530, 59.332], ["M9", 131.530, 59.332], ["M9", 181.530, 59.332], ["M9", 231.530, 59.332], ["M9", 6.530, 98.887], ["M9", 56.530, 98.887], ["M9", 106.530, 98.887], ["M9", 131.530, 98.887], ["M9", 181.530, 98.887], ["M9", 231.530, 98.887], ["M9", 6.530, 138.442], ["M9", 56.530, 138.442], ["M9", 106.530, 138.442], ["M9", 131.530, 138.442], ["M9", 181.530, 138.442], ["M9", 231.530, 138.442]]
