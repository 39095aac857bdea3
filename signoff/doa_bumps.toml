# M9 bump sites, one VDD and one VSS in every cell of at most 50 x 50 um of the outline.
# Written by scripts/bump_sites.py for a die of 252.34 x 158.22 um.

[power]
sources.VDD = [["M9", 18.830, 19.777], ["M9", 43.830, 19.777], ["M9", 93.830, 19.777], ["M9", 143.830, 19.777], ["M9", 168.830, 19.777], ["M9", 218.830, 19.777], ["M9", 18.830, 59.332], ["M9", 43.830, 59.332], ["M9", 93.830, 59.332], ["M9", 143.830, 59.332], ["M9", 168.830, 59.332], ["M9", 218.830, 59.332], ["M9", 18.830, 98.887], ["M9", 43.830, 98.887], ["M9", 93.830, 98.887], ["M9", 143.830, 98.887], ["M9", 168.830, 98.887], ["M9", 218.830, 98.887], ["M9", 18.830, 138.442], ["M9", 43.830, 138.442], ["M9", 93.830, 138.442], ["M9", 143.830, 138.442], ["M9", 168.830, 138.442], ["M9", 218.830, 138.442]]
sources.VSS = [["M9", 6.330, 19.777], ["M9", 56.330, 19.777], ["M9", 106.330, 19.777], ["M9", 131.330, 19.777], ["M9", 181.330, 19.777], ["M9", 231.330, 19.777], ["M9", 6.330, 59.332], ["M9", 56.330, 59.332], ["M9", 106.330, 59.332], ["M9", 131.330, 59.332], ["M9", 181.330, 59.332], ["M9", 231.330, 59.332], ["M9", 6.330, 98.887], ["M9", 56.330, 98.887], ["M9", 106.330, 98.887], ["M9", 131.330, 98.887], ["M9", 181.330, 98.887], ["M9", 231.330, 98.887], ["M9", 6.330, 138.442], ["M9", 56.330, 138.442], ["M9", 106.330, 138.442], ["M9", 131.330, 138.442], ["M9", 181.330, 138.442], ["M9", 231.330, 138.442]]
