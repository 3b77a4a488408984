# written by flow/feed_points.py from the top's power grid: bump feed points
# on M9, a 50 um grid with the rails alternating
[power]
sources.VDD = [["M9", 29.36, 35.6], ["M9", 129.36, 35.6], ["M9", 229.36, 35.6], ["M9", 329.36, 35.6], ["M9", 89.36, 85.6], ["M9", 189.36, 85.6], ["M9", 289.36, 85.6], ["M9", 389.36, 85.6], ["M9", 29.36, 135.6], ["M9", 129.36, 135.6], ["M9", 229.36, 135.6], ["M9", 329.36, 135.6], ["M9", 89.36, 185.6], ["M9", 189.36, 185.6], ["M9", 289.36, 185.6], ["M9", 389.36, 185.6], ["M9", 29.36, 235.6], ["M9", 129.36, 235.6], ["M9", 229.36, 235.6], ["M9", 329.36, 235.6], ["M9", 89.36, 285.6], ["M9", 189.36, 285.6], ["M9", 289.36, 285.6], ["M9", 389.36, 285.6], ["M9", 29.36, 335.6], ["M9", 129.36, 335.6], ["M9", 229.36, 335.6], ["M9", 329.36, 335.6], ["M9", 89.36, 385.6], ["M9", 189.36, 385.6], ["M9", 289.36, 385.6], ["M9", 389.36, 385.6]]
sources.VSS = [["M9", 86.16, 35.6], ["M9", 186.16, 35.6], ["M9", 286.16, 35.6], ["M9", 386.16, 35.6], ["M9", 46.16, 85.6], ["M9", 146.16, 85.6], ["M9", 246.16, 85.6], ["M9", 346.16, 85.6], ["M9", 86.16, 135.6], ["M9", 186.16, 135.6], ["M9", 286.16, 135.6], ["M9", 386.16, 135.6], ["M9", 46.16, 185.6], ["M9", 146.16, 185.6], ["M9", 246.16, 185.6], ["M9", 346.16, 185.6], ["M9", 86.16, 235.6], ["M9", 186.16, 235.6], ["M9", 286.16, 235.6], ["M9", 386.16, 235.6], ["M9", 46.16, 285.6], ["M9", 146.16, 285.6], ["M9", 246.16, 285.6], ["M9", 346.16, 285.6], ["M9", 86.16, 335.6], ["M9", 186.16, 335.6], ["M9", 286.16, 335.6], ["M9", 386.16, 335.6], ["M9", 46.16, 385.6], ["M9", 146.16, 385.6], ["M9", 246.16, 385.6], ["M9", 346.16, 385.6]]
