# Bump feed points of the power grid, written by flow/pdn.tcl and copied here by make bumps
[power]
sources.VDD = [["M9", 20.160, 48.000], ["M9", 20.160, 54.000], ["M9", 20.160, 60.000], ["M9", 13.760, 48.000], ["M9", 13.760, 54.000], ["M9", 13.760, 60.000], ["M9", 58.560, 8.000], ["M9", 58.560, 14.000], ["M9", 58.560, 20.000], ["M9", 52.160, 8.000], ["M9", 52.160, 14.000], ["M9", 52.160, 20.000], ["M9", 58.560, 88.000], ["M9", 58.560, 94.000], ["M9", 58.560, 100.000], ["M9", 52.160, 88.000], ["M9", 52.160, 94.000], ["M9", 52.160, 100.000], ["M9", 96.960, 48.000], ["M9", 96.960, 54.000], ["M9", 96.960, 60.000], ["M9", 90.560, 48.000], ["M9", 90.560, 54.000], ["M9", 90.560, 60.000], ["M9", 141.760, 8.000], ["M9", 141.760, 14.000], ["M9", 141.760, 20.000], ["M9", 135.360, 8.000], ["M9", 135.360, 14.000], ["M9", 135.360, 20.000], ["M9", 128.960, 8.000], ["M9", 128.960, 14.000], ["M9", 128.960, 20.000], ["M9", 141.760, 88.000], ["M9", 141.760, 94.000], ["M9", 141.760, 100.000], ["M9", 135.360, 88.000], ["M9", 135.360, 94.000], ["M9", 135.360, 100.000], ["M9", 128.960, 88.000], ["M9", 128.960, 94.000], ["M9", 128.960, 100.000]]
sources.VSS = [["M9", 16.960, 8.000], ["M9", 16.960, 14.000], ["M9", 16.960, 20.000], ["M9", 10.560, 8.000], ["M9", 10.560, 14.000], ["M9", 10.560, 20.000], ["M9", 16.960, 88.000], ["M9", 16.960, 94.000], ["M9", 16.960, 100.000], ["M9", 10.560, 88.000], ["M9", 10.560, 94.000], ["M9", 10.560, 100.000], ["M9", 61.760, 48.000], ["M9", 61.760, 54.000], ["M9", 61.760, 60.000], ["M9", 55.360, 48.000], ["M9", 55.360, 54.000], ["M9", 55.360, 60.000], ["M9", 48.960, 48.000], ["M9", 48.960, 54.000], ["M9", 48.960, 60.000], ["M9", 100.160, 8.000], ["M9", 100.160, 14.000], ["M9", 100.160, 20.000], ["M9", 93.760, 8.000], ["M9", 93.760, 14.000], ["M9", 93.760, 20.000], ["M9", 100.160, 88.000], ["M9", 100.160, 94.000], ["M9", 100.160, 100.000], ["M9", 93.760, 88.000], ["M9", 93.760, 94.000], ["M9", 93.760, 100.000], ["M9", 138.560, 48.000], ["M9", 138.560, 54.000], ["M9", 138.560, 60.000], ["M9", 132.160, 48.000], ["M9", 132.160, 54.000], ["M9", 132.160, 60.000]]
