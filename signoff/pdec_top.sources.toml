# Written by scripts/top_sources.py from the top's final DEF; regenerate with make top-sources.
# Bumps on a 40 um pitch from (20, 20), VDD and VSS alternating, each fed along its net's M9 straps under a 20 um pad.
[power.sources]
VDD = [["M9", 16.000, 11.200], ["M9", 16.000, 12.800], ["M9", 16.000, 14.400], ["M9", 16.000, 16.000], ["M9", 16.000, 17.600], ["M9", 16.000, 19.200], ["M9", 16.000, 20.800], ["M9", 16.000, 22.400], ["M9", 16.000, 24.000], ["M9", 16.000, 25.600], ["M9", 16.000, 27.200], ["M9", 16.000, 28.800], ["M9", 16.000, 91.200], ["M9", 16.000, 92.800], ["M9", 16.000, 94.400], ["M9", 16.000, 96.000], ["M9", 16.000, 97.600], ["M9", 16.000, 99.200], ["M9", 16.000, 100.800], ["M9", 16.000, 102.400], ["M9", 16.000, 104.000], ["M9", 16.000, 105.600], ["M9", 16.000, 107.200], ["M9", 16.000, 108.800], ["M9", 16.000, 171.200], ["M9", 16.000, 172.800], ["M9", 16.000, 174.400], ["M9", 16.000, 176.000], ["M9", 16.000, 177.600], ["M9", 16.000, 179.200], ["M9", 16.000, 180.800], ["M9", 16.000, 182.400], ["M9", 16.000, 184.000], ["M9", 16.000, 185.600], ["M9", 16.000, 187.200], ["M9", 16.000, 188.800], ["M9", 16.000, 251.200], ["M9", 16.000, 252.800], ["M9", 16.000, 254.400], ["M9", 16.000, 256.000], ["M9", 16.000, 257.600], ["M9", 16.000, 259.200], ["M9", 16.000, 260.800], ["M9", 16.000, 262.400], ["M9", 16.000, 264.000], ["M9", 16.000, 265.600], ["M9", 16.000, 267.200], ["M9", 16.000, 268.800], ["M9", 16.000, 331.200], ["M9", 16.000, 332.800], ["M9", 16.000, 334.400], ["M9", 16.000, 336.000], ["M9", 16.000, 337.600], ["M9", 16.000, 339.200], ["M9", 16.000, 340.800], ["M9", 16.000, 342.400], ["M9", 16.000, 344.000], ["M9", 16.000, 345.600], ["M9", 16.000, 347.200], ["M9", 16.000, 348.800], ["M9", 56.000, 51.200], ["M9", 56.000, 52.800], ["M9", 56.000, 54.400], ["M9", 56.000, 56.000], ["M9", 56.000, 57.600], ["M9", 56.000, 59.200], ["M9", 56.000, 60.800], ["M9", 56.000, 62.400], ["M9", 56.000, 64.000], ["M9", 56.000, 65.600], ["M9", 56.000, 67.200], ["M9", 56.000, 68.800], ["M9", 56.000, 131.200], ["M9", 56.000, 132.800], ["M9", 56.000, 134.400], ["M9", 56.000, 136.000], ["M9", 56.000, 137.600], ["M9", 56.000, 139.200], ["M9", 56.000, 140.800], ["M9", 56.000, 142.400], ["M9", 56.000, 144.000], ["M9", 56.000, 145.600], ["M9", 56.000, 147.200], ["M9", 56.000, 148.800], ["M9", 56.000, 211.200], ["M9", 56.000, 212.800], ["M9", 56.000, 214.400], ["M9", 56.000, 216.000], ["M9", 56.000, 217.600], ["M9", 56.000, 219.200], ["M9", 56.000, 220.800], ["M9", 56.000, 222.400], ["M9", 56.000, 224.000], ["M9", 56.000, 225.600], ["M9", 56.000, 227.200], ["M9", 56.000, 228.800], ["M9", 56.000, 291.200], ["M9", 56.000, 292.800], ["M9", 56.000, 294.400], ["M9", 56.000, 296.000], ["M9", 56.000, 297.600], ["M9", 56.000, 299.200], ["M9", 56.000, 300.800], ["M9", 56.000, 302.400], ["M9", 56.000, 304.000], ["M9", 56.000, 305.600], ["M9", 56.000, 307.200], ["M9", 56.000, 308.800], ["M9", 56.000, 370.854], ["M9", 56.000, 372.454], ["M9", 56.000, 374.054], ["M9", 56.000, 375.654], ["M9", 56.000, 377.254], ["M9", 56.000, 378.854], ["M9", 56.000, 380.454], ["M9", 56.000, 382.054], ["M9", 56.000, 383.654], ["M9", 56.000, 385.254], ["M9", 96.000, 11.200], ["M9", 96.000, 12.800], ["M9", 96.000, 14.400], ["M9", 96.000, 16.000], ["M9", 96.000, 17.600], ["M9", 96.000, 19.200], ["M9", 96.000, 20.800], ["M9", 96.000, 22.400], ["M9", 96.000, 24.000], ["M9", 96.000, 25.600], ["M9", 96.000, 27.200], ["M9", 96.000, 28.800], ["M9", 96.000, 91.200], ["M9", 96.000, 92.800], ["M9", 96.000, 94.400], ["M9", 96.000, 96.000], ["M9", 96.000, 97.600], ["M9", 96.000, 99.200], ["M9", 96.000, 100.800], ["M9", 96.000, 102.400], ["M9", 96.000, 104.000], ["M9", 96.000, 105.600], ["M9", 96.000, 107.200], ["M9", 96.000, 108.800], ["M9", 96.000, 171.200], ["M9", 96.000, 172.800], ["M9", 96.000, 174.400], ["M9", 96.000, 176.000], ["M9", 96.000, 177.600], ["M9", 96.000, 179.200], ["M9", 96.000, 180.800], ["M9", 96.000, 182.400], ["M9", 96.000, 184.000], ["M9", 96.000, 185.600], ["M9", 96.000, 187.200], ["M9", 96.000, 188.800], ["M9", 96.000, 251.200], ["M9", 96.000, 252.800], ["M9", 96.000, 254.400], ["M9", 96.000, 256.000], ["M9", 96.000, 257.600], ["M9", 96.000, 259.200], ["M9", 96.000, 260.800], ["M9", 96.000, 262.400], ["M9", 96.000, 264.000], ["M9", 96.000, 265.600], ["M9", 96.000, 267.200], ["M9", 96.000, 268.800], ["M9", 96.000, 331.200], ["M9", 96.000, 332.800], ["M9", 96.000, 334.400], ["M9", 96.000, 336.000], ["M9", 96.000, 337.600], ["M9", 96.000, 339.200], ["M9", 96.000, 340.800], ["M9", 96.000, 342.400], ["M9", 96.000, 344.000], ["M9", 96.000, 345.600], ["M9", 96.000, 347.200], ["M9", 96.000, 348.800], ["M9", 136.000, 51.200], ["M9", 136.000, 52.800], ["M9", 136.000, 54.400], ["M9", 136.000, 56.000], ["M9", 136.000, 57.600], ["M9", 136.000, 59.200], ["M9", 136.000, 60.800], ["M9", 136.000, 62.400], ["M9", 136.000, 64.000], ["M9", 136.000, 65.600], ["M9", 136.000, 67.200], ["M9", 136.000, 68.800], ["M9", 136.000, 131.200], ["M9", 136.000, 132.800], ["M9", 136.000, 134.400], ["M9", 136.000, 136.000], ["M9", 136.000, 137.600], ["M9", 136.000, 139.200], ["M9", 136.000, 140.800], ["M9", 136.000, 142.400], ["M9", 136.000, 144.000], ["M9", 136.000, 145.600], ["M9", 136.000, 147.200], ["M9", 136.000, 148.800], ["M9", 136.000, 211.200], ["M9", 136.000, 212.800], ["M9", 136.000, 214.400], ["M9", 136.000, 216.000], ["M9", 136.000, 217.600], ["M9", 136.000, 219.200], ["M9", 136.000, 220.800], ["M9", 136.000, 222.400], ["M9", 136.000, 224.000], ["M9", 136.000, 225.600], ["M9", 136.000, 227.200], ["M9", 136.000, 228.800], ["M9", 136.000, 291.200], ["M9", 136.000, 292.800], ["M9", 136.000, 294.400], ["M9", 136.000, 296.000], ["M9", 136.000, 297.600], ["M9", 136.000, 299.200], ["M9", 136.000, 300.800], ["M9", 136.000, 302.400], ["M9", 136.000, 304.000], ["M9", 136.000, 305.600], ["M9", 136.000, 307.200], ["M9", 136.000, 308.800], ["M9", 136.000, 370.854], ["M9", 136.000, 372.454], ["M9", 136.000, 374.054], ["M9", 136.000, 375.654], ["M9", 136.000, 377.254], ["M9", 136.000, 378.854], ["M9", 136.000, 380.454], ["M9", 136.000, 382.054], ["M9", 136.000, 383.654], ["M9", 136.000, 385.254], ["M9", 176.000, 11.200], ["M9", 176.000, 12.800], ["M9", 176.000, 14.400], ["M9", 176.000, 16.000], ["M9", 176.000, 17.600], ["M9", 176.000, 19.200], ["M9", 176.000, 20.800], ["M9", 176.000, 22.400], ["M9", 176.000, 24.000], ["M9", 176.000, 25.600], ["M9", 176.000, 27.200], ["M9", 176.000, 28.800], ["M9", 176.000, 91.200], ["M9", 176.000, 92.800], ["M9", 176.000, 94.400], ["M9", 176.000, 96.000], ["M9", 176.000, 97.600], ["M9", 176.000, 99.200], ["M9", 176.000, 100.800], ["M9", 176.000, 102.400], ["M9", 176.000, 104.000], ["M9", 176.000, 105.600], ["M9", 176.000, 107.200], ["M9", 176.000, 108.800], ["M9", 176.000, 171.200], ["M9", 176.000, 172.800], ["M9", 176.000, 174.400], ["M9", 176.000, 176.000], ["M9", 176.000, 177.600], ["M9", 176.000, 179.200], ["M9", 176.000, 180.800], ["M9", 176.000, 182.400], ["M9", 176.000, 184.000], ["M9", 176.000, 185.600], ["M9", 176.000, 187.200], ["M9", 176.000, 188.800], ["M9", 176.000, 251.200], ["M9", 176.000, 252.800], ["M9", 176.000, 254.400], ["M9", 176.000, 256.000], ["M9", 176.000, 257.600], ["M9", 176.000, 259.200], ["M9", 176.000, 260.800], ["M9", 176.000, 262.400], ["M9", 176.000, 264.000], ["M9", 176.000, 265.600], ["M9", 176.000, 267.200], ["M9", 176.000, 268.800], ["M9", 176.000, 331.200], ["M9", 176.000, 332.800], ["M9", 176.000, 334.400], ["M9", 176.000, 336.000], ["M9", 176.000, 337.600], ["M9", 176.000, 339.200], ["M9", 176.000, 340.800], ["M9", 176.000, 342.400], ["M9", 176.000, 344.000], ["M9", 176.000, 345.600], ["M9", 176.000, 347.200], ["M9", 176.000, 348.800], ["M9", 216.000, 51.200], ["M9", 216.000, 52.800], ["M9", 216.000, 54.400], ["M9", 216.000, 56.000], ["M9", 216.000, 57.600], ["M9", 216.000, 59.200], ["M9", 216.000, 60.800], ["M9", 216.000, 62.400], ["M9", 216.000, 64.000], ["M9", 216.000, 65.600], ["M9", 216.000, 67.200], ["M9", 216.000, 68.800], ["M9", 216.000, 131.200], ["M9", 216.000, 132.800], ["M9", 216.000, 134.400], ["M9", 216.000, 136.000], ["M9", 216.000, 137.600], ["M9", 216.000, 139.200], ["M9", 216.000, 140.800], ["M9", 216.000, 142.400], ["M9", 216.000, 144.000], ["M9", 216.000, 145.600], ["M9", 216.000, 147.200], ["M9", 216.000, 148.800], ["M9", 216.000, 211.200], ["M9", 216.000, 212.800], ["M9", 216.000, 214.400], ["M9", 216.000, 216.000], ["M9", 216.000, 217.600], ["M9", 216.000, 219.200], ["M9", 216.000, 220.800], ["M9", 216.000, 222.400], ["M9", 216.000, 224.000], ["M9", 216.000, 225.600], ["M9", 216.000, 227.200], ["M9", 216.000, 228.800], ["M9", 216.000, 291.200], ["M9", 216.000, 292.800], ["M9", 216.000, 294.400], ["M9", 216.000, 296.000], ["M9", 216.000, 297.600], ["M9", 216.000, 299.200], ["M9", 216.000, 300.800], ["M9", 216.000, 302.400], ["M9", 216.000, 304.000], ["M9", 216.000, 305.600], ["M9", 216.000, 307.200], ["M9", 216.000, 308.800], ["M9", 216.000, 370.854], ["M9", 216.000, 372.454], ["M9", 216.000, 374.054], ["M9", 216.000, 375.654], ["M9", 216.000, 377.254], ["M9", 216.000, 378.854], ["M9", 216.000, 380.454], ["M9", 216.000, 382.054], ["M9", 216.000, 383.654], ["M9", 216.000, 385.254], ["M9", 256.000, 11.200], ["M9", 256.000, 12.800], ["M9", 256.000, 14.400], ["M9", 256.000, 16.000], ["M9", 256.000, 17.600], ["M9", 256.000, 19.200], ["M9", 256.000, 20.800], ["M9", 256.000, 22.400], ["M9", 256.000, 24.000], ["M9", 256.000, 25.600], ["M9", 256.000, 27.200], ["M9", 256.000, 28.800], ["M9", 256.000, 91.200], ["M9", 256.000, 92.800], ["M9", 256.000, 94.400], ["M9", 256.000, 96.000], ["M9", 256.000, 97.600], ["M9", 256.000, 99.200], ["M9", 256.000, 100.800], ["M9", 256.000, 102.400], ["M9", 256.000, 104.000], ["M9", 256.000, 105.600], ["M9", 256.000, 107.200], ["M9", 256.000, 108.800], ["M9", 256.000, 171.200], ["M9", 256.000, 172.800], ["M9", 256.000, 174.400], ["M9", 256.000, 176.000], ["M9", 256.000, 177.600], ["M9", 256.000, 179.200], ["M9", 256.000, 180.800], ["M9", 256.000, 182.400], ["M9", 256.000, 184.000], ["M9", 256.000, 185.600], ["M9", 256.000, 187.200], ["M9", 256.000, 188.800], ["M9", 256.000, 251.200], ["M9", 256.000, 252.800], ["M9", 256.000, 254.400], ["M9", 256.000, 256.000], ["M9", 256.000, 257.600], ["M9", 256.000, 259.200], ["M9", 256.000, 260.800], ["M9", 256.000, 262.400], ["M9", 256.000, 264.000], ["M9", 256.000, 265.600], ["M9", 256.000, 267.200], ["M9", 256.000, 268.800], ["M9", 256.000, 331.200], ["M9", 256.000, 332.800], ["M9", 256.000, 334.400], ["M9", 256.000, 336.000], ["M9", 256.000, 337.600], ["M9", 256.000, 339.200], ["M9", 256.000, 340.800], ["M9", 256.000, 342.400], ["M9", 256.000, 344.000], ["M9", 256.000, 345.600], ["M9", 256.000, 347.200], ["M9", 256.000, 348.800]]
VSS = [["M9", 24.000, 51.200], ["M9", 24.000, 52.800], ["M9", 24.000, 54.400], ["M9", 24.000, 56.000], ["M9", 24.000, 57.600], ["M9", 24.000, 59.200], ["M9", 24.000, 60.800], ["M9", 24.000, 62.400], ["M9", 24.000, 64.000], ["M9", 24.000, 65.600], ["M9", 24.000, 67.200], ["M9", 24.000, 68.800], ["M9", 24.000, 131.200], ["M9", 24.000, 132.800], ["M9", 24.000, 134.400], ["M9", 24.000, 136.000], ["M9", 24.000, 137.600], ["M9", 24.000, 139.200], ["M9", 24.000, 140.800], ["M9", 24.000, 142.400], ["M9", 24.000, 144.000], ["M9", 24.000, 145.600], ["M9", 24.000, 147.200], ["M9", 24.000, 148.800], ["M9", 24.000, 211.200], ["M9", 24.000, 212.800], ["M9", 24.000, 214.400], ["M9", 24.000, 216.000], ["M9", 24.000, 217.600], ["M9", 24.000, 219.200], ["M9", 24.000, 220.800], ["M9", 24.000, 222.400], ["M9", 24.000, 224.000], ["M9", 24.000, 225.600], ["M9", 24.000, 227.200], ["M9", 24.000, 228.800], ["M9", 24.000, 291.200], ["M9", 24.000, 292.800], ["M9", 24.000, 294.400], ["M9", 24.000, 296.000], ["M9", 24.000, 297.600], ["M9", 24.000, 299.200], ["M9", 24.000, 300.800], ["M9", 24.000, 302.400], ["M9", 24.000, 304.000], ["M9", 24.000, 305.600], ["M9", 24.000, 307.200], ["M9", 24.000, 308.800], ["M9", 24.000, 370.854], ["M9", 24.000, 372.454], ["M9", 24.000, 374.054], ["M9", 24.000, 375.654], ["M9", 24.000, 377.254], ["M9", 24.000, 378.854], ["M9", 24.000, 380.454], ["M9", 24.000, 382.054], ["M9", 24.000, 383.654], ["M9", 24.000, 385.254], ["M9", 64.000, 11.200], ["M9", 64.000, 12.800], ["M9", 64.000, 14.400], ["M9", 64.000, 16.000], ["M9", 64.000, 17.600], ["M9", 64.000, 19.200], ["M9", 64.000, 20.800], ["M9", 64.000, 22.400], ["M9", 64.000, 24.000], ["M9", 64.000, 25.600], ["M9", 64.000, 27.200], ["M9", 64.000, 28.800], ["M9", 64.000, 91.200], ["M9", 64.000, 92.800], ["M9", 64.000, 94.400], ["M9", 64.000, 96.000], ["M9", 64.000, 97.600], ["M9", 64.000, 99.200], ["M9", 64.000, 100.800], ["M9", 64.000, 102.400], ["M9", 64.000, 104.000], ["M9", 64.000, 105.600], ["M9", 64.000, 107.200], ["M9", 64.000, 108.800], ["M9", 64.000, 171.200], ["M9", 64.000, 172.800], ["M9", 64.000, 174.400], ["M9", 64.000, 176.000], ["M9", 64.000, 177.600], ["M9", 64.000, 179.200], ["M9", 64.000, 180.800], ["M9", 64.000, 182.400], ["M9", 64.000, 184.000], ["M9", 64.000, 185.600], ["M9", 64.000, 187.200], ["M9", 64.000, 188.800], ["M9", 64.000, 251.200], ["M9", 64.000, 252.800], ["M9", 64.000, 254.400], ["M9", 64.000, 256.000], ["M9", 64.000, 257.600], ["M9", 64.000, 259.200], ["M9", 64.000, 260.800], ["M9", 64.000, 262.400], ["M9", 64.000, 264.000], ["M9", 64.000, 265.600], ["M9", 64.000, 267.200], ["M9", 64.000, 268.800], ["M9", 64.000, 331.200], ["M9", 64.000, 332.800], ["M9", 64.000, 334.400], ["M9", 64.000, 336.000], ["M9", 64.000, 337.600], ["M9", 64.000, 339.200], ["M9", 64.000, 340.800], ["M9", 64.000, 342.400], ["M9", 64.000, 344.000], ["M9", 64.000, 345.600], ["M9", 64.000, 347.200], ["M9", 64.000, 348.800], ["M9", 104.000, 51.200], ["M9", 104.000, 52.800], ["M9", 104.000, 54.400], ["M9", 104.000, 56.000], ["M9", 104.000, 57.600], ["M9", 104.000, 59.200], ["M9", 104.000, 60.800], ["M9", 104.000, 62.400], ["M9", 104.000, 64.000], ["M9", 104.000, 65.600], ["M9", 104.000, 67.200], ["M9", 104.000, 68.800], ["M9", 104.000, 131.200], ["M9", 104.000, 132.800], ["M9", 104.000, 134.400], ["M9", 104.000, 136.000], ["M9", 104.000, 137.600], ["M9", 104.000, 139.200], ["M9", 104.000, 140.800], ["M9", 104.000, 142.400], ["M9", 104.000, 144.000], ["M9", 104.000, 145.600], ["M9", 104.000, 147.200], ["M9", 104.000, 148.800], ["M9", 104.000, 211.200], ["M9", 104.000, 212.800], ["M9", 104.000, 214.400], ["M9", 104.000, 216.000], ["M9", 104.000, 217.600], ["M9", 104.000, 219.200], ["M9", 104.000, 220.800], ["M9", 104.000, 222.400], ["M9", 104.000, 224.000], ["M9", 104.000, 225.600], ["M9", 104.000, 227.200], ["M9", 104.000, 228.800], ["M9", 104.000, 291.200], ["M9", 104.000, 292.800], ["M9", 104.000, 294.400], ["M9", 104.000, 296.000], ["M9", 104.000, 297.600], ["M9", 104.000, 299.200], ["M9", 104.000, 300.800], ["M9", 104.000, 302.400], ["M9", 104.000, 304.000], ["M9", 104.000, 305.600], ["M9", 104.000, 307.200], ["M9", 104.000, 308.800], ["M9", 104.000, 370.854], ["M9", 104.000, 372.454], ["M9", 104.000, 374.054], ["M9", 104.000, 375.654], ["M9", 104.000, 377.254], ["M9", 104.000, 378.854], ["M9", 104.000, 380.454], ["M9", 104.000, 382.054], ["M9", 104.000, 383.654], ["M9", 104.000, 385.254], ["M9", 144.000, 11.200], ["M9", 144.000, 12.800], ["M9", 144.000, 14.400], ["M9", 144.000, 16.000], ["M9", 144.000, 17.600], ["M9", 144.000, 19.200], ["M9", 144.000, 20.800], ["M9", 144.000, 22.400], ["M9", 144.000, 24.000], ["M9", 144.000, 25.600], ["M9", 144.000, 27.200], ["M9", 144.000, 28.800], ["M9", 144.000, 91.200], ["M9", 144.000, 92.800], ["M9", 144.000, 94.400], ["M9", 144.000, 96.000], ["M9", 144.000, 97.600], ["M9", 144.000, 99.200], ["M9", 144.000, 100.800], ["M9", 144.000, 102.400], ["M9", 144.000, 104.000], ["M9", 144.000, 105.600], ["M9", 144.000, 107.200], ["M9", 144.000, 108.800], ["M9", 144.000, 171.200], ["M9", 144.000, 172.800], ["M9", 144.000, 174.400], ["M9", 144.000, 176.000], ["M9", 144.000, 177.600], ["M9", 144.000, 179.200], ["M9", 144.000, 180.800], ["M9", 144.000, 182.400], ["M9", 144.000, 184.000], ["M9", 144.000, 185.600], ["M9", 144.000, 187.200], ["M9", 144.000, 188.800], ["M9", 144.000, 251.200], ["M9", 144.000, 252.800], ["M9", 144.000, 254.400], ["M9", 144.000, 256.000], ["M9", 144.000, 257.600], ["M9", 144.000, 259.200], ["M9", 144.000, 260.800], ["M9", 144.000, 262.400], ["M9", 144.000, 264.000], ["M9", 144.000, 265.600], ["M9", 144.000, 267.200], ["M9", 144.000, 268.800], ["M9", 144.000, 331.200], ["M9", 144.000, 332.800], ["M9", 144.000, 334.400], ["M9", 144.000, 336.000], ["M9", 144.000, 337.600], ["M9", 144.000, 339.200], ["M9", 144.000, 340.800], ["M9", 144.000, 342.400], ["M9", 144.000, 344.000], ["M9", 144.000, 345.600], ["M9", 144.000, 347.200], ["M9", 144.000, 348.800], ["M9", 184.000, 51.200], ["M9", 184.000, 52.800], ["M9", 184.000, 54.400], ["M9", 184.000, 56.000], ["M9", 184.000, 57.600], ["M9", 184.000, 59.200], ["M9", 184.000, 60.800], ["M9", 184.000, 62.400], ["M9", 184.000, 64.000], ["M9", 184.000, 65.600], ["M9", 184.000, 67.200], ["M9", 184.000, 68.800], ["M9", 184.000, 131.200], ["M9", 184.000, 132.800], ["M9", 184.000, 134.400], ["M9", 184.000, 136.000], ["M9", 184.000, 137.600], ["M9", 184.000, 139.200], ["M9", 184.000, 140.800], ["M9", 184.000, 142.400], ["M9", 184.000, 144.000], ["M9", 184.000, 145.600], ["M9", 184.000, 147.200], ["M9", 184.000, 148.800], ["M9", 184.000, 211.200], ["M9", 184.000, 212.800], ["M9", 184.000, 214.400], ["M9", 184.000, 216.000], ["M9", 184.000, 217.600], ["M9", 184.000, 219.200], ["M9", 184.000, 220.800], ["M9", 184.000, 222.400], ["M9", 184.000, 224.000], ["M9", 184.000, 225.600], ["M9", 184.000, 227.200], ["M9", 184.000, 228.800], ["M9", 184.000, 291.200], ["M9", 184.000, 292.800], ["M9", 184.000, 294.400], ["M9", 184.000, 296.000], ["M9", 184.000, 297.600], ["M9", 184.000, 299.200], ["M9", 184.000, 300.800], ["M9", 184.000, 302.400], ["M9", 184.000, 304.000], ["M9", 184.000, 305.600], ["M9", 184.000, 307.200], ["M9", 184.000, 308.800], ["M9", 184.000, 370.854], ["M9", 184.000, 372.454], ["M9", 184.000, 374.054], ["M9", 184.000, 375.654], ["M9", 184.000, 377.254], ["M9", 184.000, 378.854], ["M9", 184.000, 380.454], ["M9", 184.000, 382.054], ["M9", 184.000, 383.654], ["M9", 184.000, 385.254], ["M9", 224.000, 11.200], ["M9", 224.000, 12.800], ["M9", 224.000, 14.400], ["M9", 224.000, 16.000], ["M9", 224.000, 17.600], ["M9", 224.000, 19.200], ["M9", 224.000, 20.800], ["M9", 224.000, 22.400], ["M9", 224.000, 24.000], ["M9", 224.000, 25.600], ["M9", 224.000, 27.200], ["M9", 224.000, 28.800], ["M9", 224.000, 91.200], ["M9", 224.000, 92.800], ["M9", 224.000, 94.400], ["M9", 224.000, 96.000], ["M9", 224.000, 97.600], ["M9", 224.000, 99.200], ["M9", 224.000, 100.800], ["M9", 224.000, 102.400], ["M9", 224.000, 104.000], ["M9", 224.000, 105.600], ["M9", 224.000, 107.200], ["M9", 224.000, 108.800], ["M9", 224.000, 171.200], ["M9", 224.000, 172.800], ["M9", 224.000, 174.400], ["M9", 224.000, 176.000], ["M9", 224.000, 177.600], ["M9", 224.000, 179.200], ["M9", 224.000, 180.800], ["M9", 224.000, 182.400], ["M9", 224.000, 184.000], ["M9", 224.000, 185.600], ["M9", 224.000, 187.200], ["M9", 224.000, 188.800], ["M9", 224.000, 251.200], ["M9", 224.000, 252.800], ["M9", 224.000, 254.400], ["M9", 224.000, 256.000], ["M9", 224.000, 257.600], ["M9", 224.000, 259.200], ["M9", 224.000, 260.800], ["M9", 224.000, 262.400], ["M9", 224.000, 264.000], ["M9", 224.000, 265.600], ["M9", 224.000, 267.200], ["M9", 224.000, 268.800], ["M9", 224.000, 331.200], ["M9", 224.000, 332.800], ["M9", 224.000, 334.400], ["M9", 224.000, 336.000], ["M9", 224.000, 337.600], ["M9", 224.000, 339.200], ["M9", 224.000, 340.800], ["M9", 224.000, 342.400], ["M9", 224.000, 344.000], ["M9", 224.000, 345.600], ["M9", 224.000, 347.200], ["M9", 224.000, 348.800], ["M9", 264.000, 51.200], ["M9", 264.000, 52.800], ["M9", 264.000, 54.400], ["M9", 264.000, 56.000], ["M9", 264.000, 57.600], ["M9", 264.000, 59.200], ["M9", 264.000, 60.800], ["M9", 264.000, 62.400], ["M9", 264.000, 64.000], ["M9", 264.000, 65.600], ["M9", 264.000, 67.200], ["M9", 264.000, 68.800], ["M9", 264.000, 131.200], ["M9", 264.000, 132.800], ["M9", 264.000, 134.400], ["M9", 264.000, 136.000], ["M9", 264.000, 137.600], ["M9", 264.000, 139.200], ["M9", 264.000, 140.800], ["M9", 264.000, 142.400], ["M9", 264.000, 144.000], ["M9", 264.000, 145.600], ["M9", 264.000, 147.200], ["M9", 264.000, 148.800], ["M9", 264.000, 211.200], ["M9", 264.000, 212.800], ["M9", 264.000, 214.400], ["M9", 264.000, 216.000], ["M9", 264.000, 217.600], ["M9", 264.000, 219.200], ["M9", 264.000, 220.800], ["M9", 264.000, 222.400], ["M9", 264.000, 224.000], ["M9", 264.000, 225.600], ["M9", 264.000, 227.200], ["M9", 264.000, 228.800], ["M9", 264.000, 291.200], ["M9", 264.000, 292.800], ["M9", 264.000, 294.400], ["M9", 264.000, 296.000], ["M9", 264.000, 297.600], ["M9", 264.000, 299.200], ["M9", 264.000, 300.800], ["M9", 264.000, 302.400], ["M9", 264.000, 304.000], ["M9", 264.000, 305.600], ["M9", 264.000, 307.200], ["M9", 264.000, 308.800], ["M9", 264.000, 370.854], ["M9", 264.000, 372.454], ["M9", 264.000, 374.054], ["M9", 264.000, 375.654], ["M9", 264.000, 377.254], ["M9", 264.000, 378.854], ["M9", 264.000, 380.454], ["M9", 264.000, 382.054], ["M9", 264.000, 383.654], ["M9", 264.000, 385.254]]
