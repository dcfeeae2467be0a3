# Written by scripts/tile_sources.py from the tile's final DEF; regenerate with make tile-sources.
# The tile is fed only where the top's M7 straps, one of each net in every pitch, cross its M6 straps.
[power.sources]
VDD = [["M6", 1.350, 78.627], ["M6", 6.750, 78.627], ["M6", 12.150, 78.627], ["M6", 17.550, 78.627], ["M6", 22.950, 78.627], ["M6", 28.350, 78.627], ["M6", 33.750, 78.627], ["M6", 39.150, 78.627], ["M6", 44.550, 78.627], ["M6", 49.950, 78.627], ["M6", 55.350, 78.627], ["M6", 60.750, 78.627], ["M6", 66.150, 78.627], ["M6", 1.350, 73.227], ["M6", 6.750, 73.227], ["M6", 12.150, 73.227], ["M6", 17.550, 73.227], ["M6", 22.950, 73.227], ["M6", 28.350, 73.227], ["M6", 33.750, 73.227], ["M6", 39.150, 73.227], ["M6", 44.550, 73.227], ["M6", 49.950, 73.227], ["M6", 55.350, 73.227], ["M6", 60.750, 73.227], ["M6", 66.150, 73.227], ["M6", 1.350, 67.827], ["M6", 6.750, 67.827], ["M6", 12.150, 67.827], ["M6", 17.550, 67.827], ["M6", 22.950, 67.827], ["M6", 28.350, 67.827], ["M6", 33.750, 67.827], ["M6", 39.150, 67.827], ["M6", 44.550, 67.827], ["M6", 49.950, 67.827], ["M6", 55.350, 67.827], ["M6", 60.750, 67.827], ["M6", 66.150, 67.827], ["M6", 1.350, 62.427], ["M6", 6.750, 62.427], ["M6", 12.150, 62.427], ["M6", 17.550, 62.427], ["M6", 22.950, 62.427], ["M6", 28.350, 62.427], ["M6", 33.750, 62.427], ["M6", 39.150, 62.427], ["M6", 44.550, 62.427], ["M6", 49.950, 62.427], ["M6", 55.350, 62.427], ["M6", 60.750, 62.427], ["M6", 66.150, 62.427], ["M6", 1.350, 57.027], ["M6", 6.750, 57.027], ["M6", 12.150, 57.027], ["M6", 17.550, 57.027], ["M6", 22.950, 57.027], ["M6", 28.350, 57.027], ["M6", 33.750, 57.027], ["M6", 39.150, 57.027], ["M6", 44.550, 57.027], ["M6", 49.950, 57.027], ["M6", 55.350, 57.027], ["M6", 60.750, 57.027], ["M6", 66.150, 57.027], ["M6", 1.350, 51.627], ["M6", 6.750, 51.627], ["M6", 12.150, 51.627], ["M6", 17.550, 51.627], ["M6", 22.950, 51.627], ["M6", 28.350, 51.627], ["M6", 33.750, 51.627], ["M6", 39.150, 51.627], ["M6", 44.550, 51.627], ["M6", 49.950, 51.627], ["M6", 55.350, 51.627], ["M6", 60.750, 51.627], ["M6", 66.150, 51.627], ["M6", 1.350, 46.227], ["M6", 6.750, 46.227], ["M6", 12.150, 46.227], ["M6", 17.550, 46.227], ["M6", 22.950, 46.227], ["M6", 28.350, 46.227], ["M6", 33.750, 46.227], ["M6", 39.150, 46.227], ["M6", 44.550, 46.227], ["M6", 49.950, 46.227], ["M6", 55.350, 46.227], ["M6", 60.750, 46.227], ["M6", 66.150, 46.227], ["M6", 1.350, 40.827], ["M6", 6.750, 40.827], ["M6", 12.150, 40.827], ["M6", 17.550, 40.827], ["M6", 22.950, 40.827], ["M6", 28.350, 40.827], ["M6", 33.750, 40.827], ["M6", 39.150, 40.827], ["M6", 44.550, 40.827], ["M6", 49.950, 40.827], ["M6", 55.350, 40.827], ["M6", 60.750, 40.827], ["M6", 66.150, 40.827], ["M6", 1.350, 35.427], ["M6", 6.750, 35.427], ["M6", 12.150, 35.427], ["M6", 17.550, 35.427], ["M6", 22.950, 35.427], ["M6", 28.350, 35.427], ["M6", 33.750, 35.427], ["M6", 39.150, 35.427], ["M6", 44.550, 35.427], ["M6", 49.950, 35.427], ["M6", 55.350, 35.427], ["M6", 60.750, 35.427], ["M6", 66.150, 35.427], ["M6", 1.350, 30.027], ["M6", 6.750, 30.027], ["M6", 12.150, 30.027], ["M6", 17.550, 30.027], ["M6", 22.950, 30.027], ["M6", 28.350, 30.027], ["M6", 33.750, 30.027], ["M6", 39.150, 30.027], ["M6", 44.550, 30.027], ["M6", 49.950, 30.027], ["M6", 55.350, 30.027], ["M6", 60.750, 30.027], ["M6", 66.150, 30.027], ["M6", 1.350, 24.627], ["M6", 6.750, 24.627], ["M6", 12.150, 24.627], ["M6", 17.550, 24.627], ["M6", 22.950, 24.627], ["M6", 28.350, 24.627], ["M6", 33.750, 24.627], ["M6", 39.150, 24.627], ["M6", 44.550, 24.627], ["M6", 49.950, 24.627], ["M6", 55.350, 24.627], ["M6", 60.750, 24.627], ["M6", 66.150, 24.627], ["M6", 1.350, 19.227], ["M6", 6.750, 19.227], ["M6", 12.150, 19.227], ["M6", 17.550, 19.227], ["M6", 22.950, 19.227], ["M6", 28.350, 19.227], ["M6", 33.750, 19.227], ["M6", 39.150, 19.227], ["M6", 44.550, 19.227], ["M6", 49.950, 19.227], ["M6", 55.350, 19.227], ["M6", 60.750, 19.227], ["M6", 66.150, 19.227], ["M6", 1.350, 13.827], ["M6", 6.750, 13.827], ["M6", 12.150, 13.827], ["M6", 17.550, 13.827], ["M6", 22.950, 13.827], ["M6", 28.350, 13.827], ["M6", 33.750, 13.827], ["M6", 39.150, 13.827], ["M6", 44.550, 13.827], ["M6", 49.950, 13.827], ["M6", 55.350, 13.827], ["M6", 60.750, 13.827], ["M6", 66.150, 13.827], ["M6", 1.350, 8.427], ["M6", 6.750, 8.427], ["M6", 12.150, 8.427], ["M6", 17.550, 8.427], ["M6", 22.950, 8.427], ["M6", 28.350, 8.427], ["M6", 33.750, 8.427], ["M6", 39.150, 8.427], ["M6", 44.550, 8.427], ["M6", 49.950, 8.427], ["M6", 55.350, 8.427], ["M6", 60.750, 8.427], ["M6", 66.150, 8.427], ["M6", 1.350, 3.027], ["M6", 6.750, 3.027], ["M6", 12.150, 3.027], ["M6", 17.550, 3.027], ["M6", 22.950, 3.027], ["M6", 28.350, 3.027], ["M6", 33.750, 3.027], ["M6", 39.150, 3.027], ["M6", 44.550, 3.027], ["M6", 49.950, 3.027], ["M6", 55.350, 3.027], ["M6", 60.750, 3.027], ["M6", 66.150, 3.027]]
VSS = [["M6", 4.050, 78.243], ["M6", 9.450, 78.243], ["M6", 14.850, 78.243], ["M6", 20.250, 78.243], ["M6", 25.650, 78.243], ["M6", 31.050, 78.243], ["M6", 36.450, 78.243], ["M6", 41.850, 78.243], ["M6", 47.250, 78.243], ["M6", 52.650, 78.243], ["M6", 58.050, 78.243], ["M6", 63.450, 78.243], ["M6", 4.050, 72.843], ["M6", 9.450, 72.843], ["M6", 14.850, 72.843], ["M6", 20.250, 72.843], ["M6", 25.650, 72.843], ["M6", 31.050, 72.843], ["M6", 36.450, 72.843], ["M6", 41.850, 72.843], ["M6", 47.250, 72.843], ["M6", 52.650, 72.843], ["M6", 58.050, 72.843], ["M6", 63.450, 72.843], ["M6", 4.050, 67.443], ["M6", 9.450, 67.443], ["M6", 14.850, 67.443], ["M6", 20.250, 67.443], ["M6", 25.650, 67.443], ["M6", 31.050, 67.443], ["M6", 36.450, 67.443], ["M6", 41.850, 67.443], ["M6", 47.250, 67.443], ["M6", 52.650, 67.443], ["M6", 58.050, 67.443], ["M6", 63.450, 67.443], ["M6", 4.050, 62.043], ["M6", 9.450, 62.043], ["M6", 14.850, 62.043], ["M6", 20.250, 62.043], ["M6", 25.650, 62.043], ["M6", 31.050, 62.043], ["M6", 36.450, 62.043], ["M6", 41.850, 62.043], ["M6", 47.250, 62.043], ["M6", 52.650, 62.043], ["M6", 58.050, 62.043], ["M6", 63.450, 62.043], ["M6", 4.050, 56.643], ["M6", 9.450, 56.643], ["M6", 14.850, 56.643], ["M6", 20.250, 56.643], ["M6", 25.650, 56.643], ["M6", 31.050, 56.643], ["M6", 36.450, 56.643], ["M6", 41.850, 56.643], ["M6", 47.250, 56.643], ["M6", 52.650, 56.643], ["M6", 58.050, 56.643], ["M6", 63.450, 56.643], ["M6", 4.050, 51.243], ["M6", 9.450, 51.243], ["M6", 14.850, 51.243], ["M6", 20.250, 51.243], ["M6", 25.650, 51.243], ["M6", 31.050, 51.243], ["M6", 36.450, 51.243], ["M6", 41.850, 51.243], ["M6", 47.250, 51.243], ["M6", 52.650, 51.243], ["M6", 58.050, 51.243], ["M6", 63.450, 51.243], ["M6", 4.050, 45.843], ["M6", 9.450, 45.843], ["M6", 14.850, 45.843], ["M6", 20.250, 45.843], ["M6", 25.650, 45.843], ["M6", 31.050, 45.843], ["M6", 36.450, 45.843], ["M6", 41.850, 45.843], ["M6", 47.250, 45.843], ["M6", 52.650, 45.843], ["M6", 58.050, 45.843], ["M6", 63.450, 45.843], ["M6", 4.050, 40.443], ["M6", 9.450, 40.443], ["M6", 14.850, 40.443], ["M6", 20.250, 40.443], ["M6", 25.650, 40.443], ["M6", 31.050, 40.443], ["M6", 36.450, 40.443], ["M6", 41.850, 40.443], ["M6", 47.250, 40.443], ["M6", 52.650, 40.443], ["M6", 58.050, 40.443], ["M6", 63.450, 40.443], ["M6", 4.050, 35.043], ["M6", 9.450, 35.043], ["M6", 14.850, 35.043], ["M6", 20.250, 35.043], ["M6", 25.650, 35.043], ["M6", 31.050, 35.043], ["M6", 36.450, 35.043], ["M6", 41.850, 35.043], ["M6", 47.250, 35.043], ["M6", 52.650, 35.043], ["M6", 58.050, 35.043], ["M6", 63.450, 35.043], ["M6", 4.050, 29.643], ["M6", 9.450, 29.643], ["M6", 14.850, 29.643], ["M6", 20.250, 29.643], ["M6", 25.650, 29.643], ["M6", 31.050, 29.643], ["M6", 36.450, 29.643], ["M6", 41.850, 29.643], ["M6", 47.250, 29.643], ["M6", 52.650, 29.643], ["M6", 58.050, 29.643], ["M6", 63.450, 29.643], ["M6", 4.050, 24.243], ["M6", 9.450, 24.243], ["M6", 14.850, 24.243], ["M6", 20.250, 24.243], ["M6", 25.650, 24.243], ["M6", 31.050, 24.243], ["M6", 36.450, 24.243], ["M6", 41.850, 24.243], ["M6", 47.250, 24.243], ["M6", 52.650, 24.243], ["M6", 58.050, 24.243], ["M6", 63.450, 24.243], ["M6", 4.050, 18.843], ["M6", 9.450, 18.843], ["M6", 14.850, 18.843], ["M6", 20.250, 18.843], ["M6", 25.650, 18.843], ["M6", 31.050, 18.843], ["M6", 36.450, 18.843], ["M6", 41.850, 18.843], ["M6", 47.250, 18.843], ["M6", 52.650, 18.843], ["M6", 58.050, 18.843], ["M6", 63.450, 18.843], ["M6", 4.050, 13.443], ["M6", 9.450, 13.443], ["M6", 14.850, 13.443], ["M6", 20.250, 13.443], ["M6", 25.650, 13.443], ["M6", 31.050, 13.443], ["M6", 36.450, 13.443], ["M6", 41.850, 13.443], ["M6", 47.250, 13.443], ["M6", 52.650, 13.443], ["M6", 58.050, 13.443], ["M6", 63.450, 13.443], ["M6", 4.050, 8.043], ["M6", 9.450, 8.043], ["M6", 14.850, 8.043], ["M6", 20.250, 8.043], ["M6", 25.650, 8.043], ["M6", 31.050, 8.043], ["M6", 36.450, 8.043], ["M6", 41.850, 8.043], ["M6", 47.250, 8.043], ["M6", 52.650, 8.043], ["M6", 58.050, 8.043], ["M6", 63.450, 8.043], ["M6", 4.050, 2.643], ["M6", 9.450, 2.643], ["M6", 14.850, 2.643], ["M6", 20.250, 2.643], ["M6", 25.650, 2.643], ["M6", 31.050, 2.643], ["M6", 36.450, 2.643], ["M6", 41.850, 2.643], ["M6", 47.250, 2.643], ["M6", 52.650, 2.643], ["M6", 58.050, 2.643], ["M6", 63.450, 2.643]]
