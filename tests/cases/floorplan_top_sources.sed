# A VDD_DEM feed point in the west end margin, off every tile
s/^sources\.VDD_DEM = \[/sources.VDD_DEM = [["M9", 5.000, 60.000], /
