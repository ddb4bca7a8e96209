# Bump feed points of the power grid, written by flow/pdn.tcl and copied here by make bumps
[power]
sources.VDD = [["M9", 26.560, 53.400], ["M9", 26.560, 59.400], ["M9", 26.560, 65.400], ["M9", 20.160, 53.400], ["M9", 20.160, 59.400], ["M9", 20.160, 65.400], ["M9", 64.960, 13.400], ["M9", 64.960, 19.400], ["M9", 64.960, 25.400], ["M9", 58.560, 13.400], ["M9", 58.560, 19.400], ["M9", 58.560, 25.400], ["M9", 64.960, 93.400], ["M9", 64.960, 99.400], ["M9", 64.960, 105.400], ["M9", 58.560, 93.400], ["M9", 58.560, 99.400], ["M9", 58.560, 105.400], ["M9", 109.760, 53.400], ["M9", 109.760, 59.400], ["M9", 109.760, 65.400], ["M9", 103.360, 53.400], ["M9", 103.360, 59.400], ["M9", 103.360, 65.400], ["M9", 96.960, 53.400], ["M9", 96.960, 59.400], ["M9", 96.960, 65.400], ["M9", 148.160, 13.400], ["M9", 148.160, 19.400], ["M9", 148.160, 25.400], ["M9", 141.760, 13.400], ["M9", 141.760, 19.400], ["M9", 141.760, 25.400], ["M9", 148.160, 93.400], ["M9", 148.160, 99.400], ["M9", 148.160, 105.400], ["M9", 141.760, 93.400], ["M9", 141.760, 99.400], ["M9", 141.760, 105.400]]
sources.VSS = [["M9", 29.760, 13.400], ["M9", 29.760, 19.400], ["M9", 29.760, 25.400], ["M9", 23.360, 13.400], ["M9", 23.360, 19.400], ["M9", 23.360, 25.400], ["M9", 16.960, 13.400], ["M9", 16.960, 19.400], ["M9", 16.960, 25.400], ["M9", 29.760, 93.400], ["M9", 29.760, 99.400], ["M9", 29.760, 105.400], ["M9", 23.360, 93.400], ["M9", 23.360, 99.400], ["M9", 23.360, 105.400], ["M9", 16.960, 93.400], ["M9", 16.960, 99.400], ["M9", 16.960, 105.400], ["M9", 68.160, 53.400], ["M9", 68.160, 59.400], ["M9", 68.160, 65.400], ["M9", 61.760, 53.400], ["M9", 61.760, 59.400], ["M9", 61.760, 65.400], ["M9", 106.560, 13.400], ["M9", 106.560, 19.400], ["M9", 106.560, 25.400], ["M9", 100.160, 13.400], ["M9", 100.160, 19.400], ["M9", 100.160, 25.400], ["M9", 106.560, 93.400], ["M9", 106.560, 99.400], ["M9", 106.560, 105.400], ["M9", 100.160, 93.400], ["M9", 100.160, 99.400], ["M9", 100.160, 105.400], ["M9", 144.960, 53.400], ["M9", 144.960, 59.400], ["M9", 144.960, 65.400], ["M9", 138.560, 53.400], ["M9", 138.560, 59.400], ["M9", 138.560, 65.400]]
