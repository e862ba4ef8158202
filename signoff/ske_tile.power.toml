# Written by flow/ske_tile/ir_sources.py from flow/common/grid.tcl and the
# routed tile (69.12 um a side). The top's M7 straps feed the tile only
# where they cross its M6 straps.
[power]
sources.VDD = [
    ["M6", 2.972, 0.897],
    ["M6", 2.972, 6.297],
    ["M6", 2.972, 11.697],
    ["M6", 2.972, 17.097],
    ["M6", 2.972, 22.497],
    ["M6", 2.972, 27.897],
    ["M6", 2.972, 33.297],
    ["M6", 2.972, 38.697],
    ["M6", 2.972, 44.097],
    ["M6", 2.972, 49.497],
    ["M6", 2.972, 54.897],
    ["M6", 2.972, 60.297],
    ["M6", 2.972, 65.697],
    ["M6", 13.772, 0.897],
    ["M6", 13.772, 6.297],
    ["M6", 13.772, 11.697],
    ["M6", 13.772, 17.097],
    ["M6", 13.772, 22.497],
    ["M6", 13.772, 27.897],
    ["M6", 13.772, 33.297],
    ["M6", 13.772, 38.697],
    ["M6", 13.772, 44.097],
    ["M6", 13.772, 49.497],
    ["M6", 13.772, 54.897],
    ["M6", 13.772, 60.297],
    ["M6", 13.772, 65.697],
    ["M6", 24.572, 0.897],
    ["M6", 24.572, 6.297],
    ["M6", 24.572, 11.697],
    ["M6", 24.572, 17.097],
    ["M6", 24.572, 22.497],
    ["M6", 24.572, 27.897],
    ["M6", 24.572, 33.297],
    ["M6", 24.572, 38.697],
    ["M6", 24.572, 44.097],
    ["M6", 24.572, 49.497],
    ["M6", 24.572, 54.897],
    ["M6", 24.572, 60.297],
    ["M6", 24.572, 65.697],
    ["M6", 35.372, 0.897],
    ["M6", 35.372, 6.297],
    ["M6", 35.372, 11.697],
    ["M6", 35.372, 17.097],
    ["M6", 35.372, 22.497],
    ["M6", 35.372, 27.897],
    ["M6", 35.372, 33.297],
    ["M6", 35.372, 38.697],
    ["M6", 35.372, 44.097],
    ["M6", 35.372, 49.497],
    ["M6", 35.372, 54.897],
    ["M6", 35.372, 60.297],
    ["M6", 35.372, 65.697],
    ["M6", 46.172, 0.897],
    ["M6", 46.172, 6.297],
    ["M6", 46.172, 11.697],
    ["M6", 46.172, 17.097],
    ["M6", 46.172, 22.497],
    ["M6", 46.172, 27.897],
    ["M6", 46.172, 33.297],
    ["M6", 46.172, 38.697],
    ["M6", 46.172, 44.097],
    ["M6", 46.172, 49.497],
    ["M6", 46.172, 54.897],
    ["M6", 46.172, 60.297],
    ["M6", 46.172, 65.697],
    ["M6", 56.972, 0.897],
    ["M6", 56.972, 6.297],
    ["M6", 56.972, 11.697],
    ["M6", 56.972, 17.097],
    ["M6", 56.972, 22.497],
    ["M6", 56.972, 27.897],
    ["M6", 56.972, 33.297],
    ["M6", 56.972, 38.697],
    ["M6", 56.972, 44.097],
    ["M6", 56.972, 49.497],
    ["M6", 56.972, 54.897],
    ["M6", 56.972, 60.297],
    ["M6", 56.972, 65.697],
    ["M6", 67.772, 0.897],
    ["M6", 67.772, 6.297],
    ["M6", 67.772, 11.697],
    ["M6", 67.772, 17.097],
    ["M6", 67.772, 22.497],
    ["M6", 67.772, 27.897],
    ["M6", 67.772, 33.297],
    ["M6", 67.772, 38.697],
    ["M6", 67.772, 44.097],
    ["M6", 67.772, 49.497],
    ["M6", 67.772, 54.897],
    ["M6", 67.772, 60.297],
    ["M6", 67.772, 65.697],
]
sources.VSS = [
    ["M6", 4.188, 0.513],
    ["M6", 4.188, 5.913],
    ["M6", 4.188, 11.313],
    ["M6", 4.188, 16.713],
    ["M6", 4.188, 22.113],
    ["M6", 4.188, 27.513],
    ["M6", 4.188, 32.913],
    ["M6", 4.188, 38.313],
    ["M6", 4.188, 43.713],
    ["M6", 4.188, 49.113],
    ["M6", 4.188, 54.513],
    ["M6", 4.188, 59.913],
    ["M6", 4.188, 65.313],
    ["M6", 14.988, 0.513],
    ["M6", 14.988, 5.913],
    ["M6", 14.988, 11.313],
    ["M6", 14.988, 16.713],
    ["M6", 14.988, 22.113],
    ["M6", 14.988, 27.513],
    ["M6", 14.988, 32.913],
    ["M6", 14.988, 38.313],
    ["M6", 14.988, 43.713],
    ["M6", 14.988, 49.113],
    ["M6", 14.988, 54.513],
    ["M6", 14.988, 59.913],
    ["M6", 14.988, 65.313],
    ["M6", 25.788, 0.513],
    ["M6", 25.788, 5.913],
    ["M6", 25.788, 11.313],
    ["M6", 25.788, 16.713],
    ["M6", 25.788, 22.113],
    ["M6", 25.788, 27.513],
    ["M6", 25.788, 32.913],
    ["M6", 25.788, 38.313],
    ["M6", 25.788, 43.713],
    ["M6", 25.788, 49.113],
    ["M6", 25.788, 54.513],
    ["M6", 25.788, 59.913],
    ["M6", 25.788, 65.313],
    ["M6", 36.588, 0.513],
    ["M6", 36.588, 5.913],
    ["M6", 36.588, 11.313],
    ["M6", 36.588, 16.713],
    ["M6", 36.588, 22.113],
    ["M6", 36.588, 27.513],
    ["M6", 36.588, 32.913],
    ["M6", 36.588, 38.313],
    ["M6", 36.588, 43.713],
    ["M6", 36.588, 49.113],
    ["M6", 36.588, 54.513],
    ["M6", 36.588, 59.913],
    ["M6", 36.588, 65.313],
    ["M6", 47.388, 0.513],
    ["M6", 47.388, 5.913],
    ["M6", 47.388, 11.313],
    ["M6", 47.388, 16.713],
    ["M6", 47.388, 22.113],
    ["M6", 47.388, 27.513],
    ["M6", 47.388, 32.913],
    ["M6", 47.388, 38.313],
    ["M6", 47.388, 43.713],
    ["M6", 47.388, 49.113],
    ["M6", 47.388, 54.513],
    ["M6", 47.388, 59.913],
    ["M6", 47.388, 65.313],
    ["M6", 58.188, 0.513],
    ["M6", 58.188, 5.913],
    ["M6", 58.188, 11.313],
    ["M6", 58.188, 16.713],
    ["M6", 58.188, 22.113],
    ["M6", 58.188, 27.513],
    ["M6", 58.188, 32.913],
    ["M6", 58.188, 38.313],
    ["M6", 58.188, 43.713],
    ["M6", 58.188, 49.113],
    ["M6", 58.188, 54.513],
    ["M6", 58.188, 59.913],
    ["M6", 58.188, 65.313],
    ["M6", 68.988, 0.513],
    ["M6", 68.988, 5.913],
    ["M6", 68.988, 11.313],
    ["M6", 68.988, 16.713],
    ["M6", 68.988, 22.113],
    ["M6", 68.988, 27.513],
    ["M6", 68.988, 32.913],
    ["M6", 68.988, 38.313],
    ["M6", 68.988, 43.713],
    ["M6", 68.988, 49.113],
    ["M6", 68.988, 54.513],
    ["M6", 68.988, 59.913],
    ["M6", 68.988, 65.313],
]
