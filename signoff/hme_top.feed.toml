# written by flow/feed_points.py from the top's power grid: bump feed points
# on M9, a 50 um grid with the rails alternating
[power]
sources.VDD = [["M9", 29.36, 25.88], ["M9", 129.36, 25.88], ["M9", 229.36, 25.88], ["M9", 329.36, 25.88], ["M9", 69.36, 75.88], ["M9", 169.36, 75.88], ["M9", 269.36, 75.88], ["M9", 369.36, 75.88], ["M9", 29.36, 125.88], ["M9", 129.36, 125.88], ["M9", 229.36, 125.88], ["M9", 329.36, 125.88], ["M9", 69.36, 175.88], ["M9", 169.36, 175.88], ["M9", 269.36, 175.88], ["M9", 369.36, 175.88], ["M9", 29.36, 225.88], ["M9", 129.36, 225.88], ["M9", 229.36, 225.88], ["M9", 329.36, 225.88], ["M9", 69.36, 275.88], ["M9", 169.36, 275.88], ["M9", 269.36, 275.88], ["M9", 369.36, 275.88], ["M9", 29.36, 325.88], ["M9", 129.36, 325.88], ["M9", 229.36, 325.88], ["M9", 329.36, 325.88], ["M9", 69.36, 375.88], ["M9", 169.36, 375.88], ["M9", 269.36, 375.88], ["M9", 369.36, 375.88]]
sources.VSS = [["M9", 86.16, 25.88], ["M9", 186.16, 25.88], ["M9", 286.16, 25.88], ["M9", 386.16, 25.88], ["M9", 26.16, 75.88], ["M9", 126.16, 75.88], ["M9", 226.16, 75.88], ["M9", 326.16, 75.88], ["M9", 86.16, 125.88], ["M9", 186.16, 125.88], ["M9", 286.16, 125.88], ["M9", 386.16, 125.88], ["M9", 26.16, 175.88], ["M9", 126.16, 175.88], ["M9", 226.16, 175.88], ["M9", 326.16, 175.88], ["M9", 86.16, 225.88], ["M9", 186.16, 225.88], ["M9", 286.16, 225.88], ["M9", 386.16, 225.88], ["M9", 26.16, 275.88], ["M9", 126.16, 275.88], ["M9", 226.16, 275.88], ["M9", 326.16, 275.88], ["M9", 86.16, 325.88], ["M9", 186.16, 325.88], ["M9", 286.16, 325.88], ["M9", 386.16, 325.88], ["M9", 26.16, 375.88], ["M9", 126.16, 375.88], ["M9", 226.16, 375.88], ["M9", 326.16, 375.88]]
