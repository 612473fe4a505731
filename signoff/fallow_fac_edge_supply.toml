include = "signoff/fallow_fac.toml"

# Bounding case for static IR drop. The chip feeds each TopMetal2 strap only
# at its two ends, at the west and east edges of the core. The main
# configuration feeds every pin shape along its whole length, which bounds the
# drop from below.
[power]
sources.VDD = [
    ["TopMetal2", 20.16, 74.08], ["TopMetal2", 2922.72, 74.08],
    ["TopMetal2", 20.16, 149.68], ["TopMetal2", 2922.72, 149.68],
    ["TopMetal2", 20.16, 225.28], ["TopMetal2", 2922.72, 225.28],
    ["TopMetal2", 20.16, 300.88], ["TopMetal2", 2922.72, 300.88],
    ["TopMetal2", 20.16, 376.48], ["TopMetal2", 2922.72, 376.48],
    ["TopMetal2", 20.16, 452.08], ["TopMetal2", 2922.72, 452.08],
    ["TopMetal2", 20.16, 527.68], ["TopMetal2", 2922.72, 527.68],
    ["TopMetal2", 20.16, 603.28], ["TopMetal2", 2922.72, 603.28],
    ["TopMetal2", 20.16, 678.88], ["TopMetal2", 2922.72, 678.88],
    ["TopMetal2", 20.16, 754.48], ["TopMetal2", 2922.72, 754.48],
    ["TopMetal2", 20.16, 830.08], ["TopMetal2", 2922.72, 830.08],
    ["TopMetal2", 20.16, 905.68], ["TopMetal2", 2922.72, 905.68],
    ["TopMetal2", 20.16, 981.28], ["TopMetal2", 2922.72, 981.28],
    ["TopMetal2", 20.16, 1056.88], ["TopMetal2", 2922.72, 1056.88],
    ["TopMetal2", 20.16, 1132.48], ["TopMetal2", 2922.72, 1132.48],
    ["TopMetal2", 20.16, 1208.08], ["TopMetal2", 2922.72, 1208.08],
    ["TopMetal2", 20.16, 1283.68], ["TopMetal2", 2922.72, 1283.68],
    ["TopMetal2", 20.16, 1359.28], ["TopMetal2", 2922.72, 1359.28],
    ["TopMetal2", 20.16, 1434.88], ["TopMetal2", 2922.72, 1434.88],
    ["TopMetal2", 20.16, 1510.48], ["TopMetal2", 2922.72, 1510.48],
    ["TopMetal2", 20.16, 1586.08], ["TopMetal2", 2922.72, 1586.08],
    ["TopMetal2", 20.16, 1661.68], ["TopMetal2", 2922.72, 1661.68],
    ["TopMetal2", 20.16, 1737.28], ["TopMetal2", 2922.72, 1737.28],
    ["TopMetal2", 20.16, 1812.88], ["TopMetal2", 2922.72, 1812.88],
    ["TopMetal2", 20.16, 1888.48], ["TopMetal2", 2922.72, 1888.48]
]
sources.VSS = [
    ["TopMetal2", 20.16, 36.28], ["TopMetal2", 2922.72, 36.28],
    ["TopMetal2", 20.16, 111.88], ["TopMetal2", 2922.72, 111.88],
    ["TopMetal2", 20.16, 187.48], ["TopMetal2", 2922.72, 187.48],
    ["TopMetal2", 20.16, 263.08], ["TopMetal2", 2922.72, 263.08],
    ["TopMetal2", 20.16, 338.68], ["TopMetal2", 2922.72, 338.68],
    ["TopMetal2", 20.16, 414.28], ["TopMetal2", 2922.72, 414.28],
    ["TopMetal2", 20.16, 489.88], ["TopMetal2", 2922.72, 489.88],
    ["TopMetal2", 20.16, 565.48], ["TopMetal2", 2922.72, 565.48],
    ["TopMetal2", 20.16, 641.08], ["TopMetal2", 2922.72, 641.08],
    ["TopMetal2", 20.16, 716.68], ["TopMetal2", 2922.72, 716.68],
    ["TopMetal2", 20.16, 792.28], ["TopMetal2", 2922.72, 792.28],
    ["TopMetal2", 20.16, 867.88], ["TopMetal2", 2922.72, 867.88],
    ["TopMetal2", 20.16, 943.48], ["TopMetal2", 2922.72, 943.48],
    ["TopMetal2", 20.16, 1019.08], ["TopMetal2", 2922.72, 1019.08],
    ["TopMetal2", 20.16, 1094.68], ["TopMetal2", 2922.72, 1094.68],
    ["TopMetal2", 20.16, 1170.28], ["TopMetal2", 2922.72, 1170.28],
    ["TopMetal2", 20.16, 1245.88], ["TopMetal2", 2922.72, 1245.88],
    ["TopMetal2", 20.16, 1321.48], ["TopMetal2", 2922.72, 1321.48],
    ["TopMetal2", 20.16, 1397.08], ["TopMetal2", 2922.72, 1397.08],
    ["TopMetal2", 20.16, 1472.68], ["TopMetal2", 2922.72, 1472.68],
    ["TopMetal2", 20.16, 1548.28], ["TopMetal2", 2922.72, 1548.28],
    ["TopMetal2", 20.16, 1623.88], ["TopMetal2", 2922.72, 1623.88],
    ["TopMetal2", 20.16, 1699.48], ["TopMetal2", 2922.72, 1699.48],
    ["TopMetal2", 20.16, 1775.08], ["TopMetal2", 2922.72, 1775.08],
    ["TopMetal2", 20.16, 1850.68], ["TopMetal2", 2922.72, 1850.68],
    ["TopMetal2", 20.16, 1926.28], ["TopMetal2", 2922.72, 1926.28]
]
