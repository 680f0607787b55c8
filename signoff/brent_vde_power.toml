#----------------------------------------------------------------------
# brent_vde_power.toml  Bump feed points for static IR drop
#----------------------------------------------------------------------
# Written by flow/brent_vde/pdn_corridor.tcl in the floorplan stage.
[power]
sources.VDD = [
    ["M9", 6.664, 4.160],
    ["M9", 6.664, 10.160],
    ["M9", 6.664, 16.160],
    ["M9", 6.664, 54.160],
    ["M9", 6.664, 60.160],
    ["M9", 6.664, 66.160],
    ["M9", 6.664, 104.160],
    ["M9", 6.664, 110.160],
    ["M9", 6.664, 116.160],
    ["M9", 6.664, 154.160],
    ["M9", 6.664, 160.160],
    ["M9", 6.664, 166.160],
    ["M9", 6.664, 204.160],
    ["M9", 6.664, 210.160],
    ["M9", 6.664, 216.160],
    ["M9", 6.664, 254.160],
    ["M9", 6.664, 260.160],
    ["M9", 6.664, 266.160],
    ["M9", 6.664, 304.160],
    ["M9", 6.664, 310.160],
    ["M9", 6.664, 316.160],
    ["M9", 6.664, 354.160],
    ["M9", 6.664, 360.160],
    ["M9", 6.664, 366.160],
    ["M9", 6.664, 404.160],
    ["M9", 6.664, 410.160],
    ["M9", 6.664, 416.160],
    ["M9", 31.664, 29.160],
    ["M9", 31.664, 35.160],
    ["M9", 31.664, 41.160],
    ["M9", 31.664, 79.160],
    ["M9", 31.664, 85.160],
    ["M9", 31.664, 91.160],
    ["M9", 31.664, 129.160],
    ["M9", 31.664, 135.160],
    ["M9", 31.664, 141.160],
    ["M9", 31.664, 179.160],
    ["M9", 31.664, 185.160],
    ["M9", 31.664, 191.160],
    ["M9", 31.664, 229.160],
    ["M9", 31.664, 235.160],
    ["M9", 31.664, 241.160],
    ["M9", 31.664, 279.160],
    ["M9", 31.664, 285.160],
    ["M9", 31.664, 291.160],
    ["M9", 31.664, 329.160],
    ["M9", 31.664, 335.160],
    ["M9", 31.664, 341.160],
    ["M9", 31.664, 379.160],
    ["M9", 31.664, 385.160],
    ["M9", 31.664, 391.160],
    ["M9", 56.664, 4.160],
    ["M9", 56.664, 10.160],
    ["M9", 56.664, 16.160],
    ["M9", 56.664, 54.160],
    ["M9", 56.664, 60.160],
    ["M9", 56.664, 66.160],
    ["M9", 56.664, 104.160],
    ["M9", 56.664, 110.160],
    ["M9", 56.664, 116.160],
    ["M9", 56.664, 154.160],
    ["M9", 56.664, 160.160],
    ["M9", 56.664, 166.160],
    ["M9", 56.664, 204.160],
    ["M9", 56.664, 210.160],
    ["M9", 56.664, 216.160],
    ["M9", 56.664, 254.160],
    ["M9", 56.664, 260.160],
    ["M9", 56.664, 266.160],
    ["M9", 56.664, 304.160],
    ["M9", 56.664, 310.160],
    ["M9", 56.664, 316.160],
    ["M9", 56.664, 354.160],
    ["M9", 56.664, 360.160],
    ["M9", 56.664, 366.160],
    ["M9", 56.664, 404.160],
    ["M9", 56.664, 410.160],
    ["M9", 56.664, 416.160],
    ["M9", 81.664, 29.160],
    ["M9", 81.664, 35.160],
    ["M9", 81.664, 41.160],
    ["M9", 81.664, 79.160],
    ["M9", 81.664, 85.160],
    ["M9", 81.664, 91.160],
    ["M9", 81.664, 129.160],
    ["M9", 81.664, 135.160],
    ["M9", 81.664, 141.160],
    ["M9", 81.664, 179.160],
    ["M9", 81.664, 185.160],
    ["M9", 81.664, 191.160],
    ["M9", 81.664, 229.160],
    ["M9", 81.664, 235.160],
    ["M9", 81.664, 241.160],
    ["M9", 81.664, 279.160],
    ["M9", 81.664, 285.160],
    ["M9", 81.664, 291.160],
    ["M9", 81.664, 329.160],
    ["M9", 81.664, 335.160],
    ["M9", 81.664, 341.160],
    ["M9", 81.664, 379.160],
    ["M9", 81.664, 385.160],
    ["M9", 81.664, 391.160],
    ["M9", 106.664, 4.160],
    ["M9", 106.664, 10.160],
    ["M9", 106.664, 16.160],
    ["M9", 106.664, 54.160],
    ["M9", 106.664, 60.160],
    ["M9", 106.664, 66.160],
    ["M9", 106.664, 104.160],
    ["M9", 106.664, 110.160],
    ["M9", 106.664, 116.160],
    ["M9", 106.664, 154.160],
    ["M9", 106.664, 160.160],
    ["M9", 106.664, 166.160],
    ["M9", 106.664, 204.160],
    ["M9", 106.664, 210.160],
    ["M9", 106.664, 216.160],
    ["M9", 106.664, 254.160],
    ["M9", 106.664, 260.160],
    ["M9", 106.664, 266.160],
    ["M9", 106.664, 304.160],
    ["M9", 106.664, 310.160],
    ["M9", 106.664, 316.160],
    ["M9", 106.664, 354.160],
    ["M9", 106.664, 360.160],
    ["M9", 106.664, 366.160],
    ["M9", 106.664, 404.160],
    ["M9", 106.664, 410.160],
    ["M9", 106.664, 416.160],
    ["M9", 131.664, 29.160],
    ["M9", 131.664, 35.160],
    ["M9", 131.664, 41.160],
    ["M9", 131.664, 79.160],
    ["M9", 131.664, 85.160],
    ["M9", 131.664, 91.160],
    ["M9", 131.664, 129.160],
    ["M9", 131.664, 135.160],
    ["M9", 131.664, 141.160],
    ["M9", 131.664, 179.160],
    ["M9", 131.664, 185.160],
    ["M9", 131.664, 191.160],
    ["M9", 131.664, 229.160],
    ["M9", 131.664, 235.160],
    ["M9", 131.664, 241.160],
    ["M9", 131.664, 279.160],
    ["M9", 131.664, 285.160],
    ["M9", 131.664, 291.160],
    ["M9", 131.664, 329.160],
    ["M9", 131.664, 335.160],
    ["M9", 131.664, 341.160],
    ["M9", 131.664, 379.160],
    ["M9", 131.664, 385.160],
    ["M9", 131.664, 391.160],
    ["M9", 156.664, 4.160],
    ["M9", 156.664, 10.160],
    ["M9", 156.664, 16.160],
    ["M9", 156.664, 54.160],
    ["M9", 156.664, 60.160],
    ["M9", 156.664, 66.160],
    ["M9", 156.664, 104.160],
    ["M9", 156.664, 110.160],
    ["M9", 156.664, 116.160],
    ["M9", 156.664, 154.160],
    ["M9", 156.664, 160.160],
    ["M9", 156.664, 166.160],
    ["M9", 156.664, 204.160],
    ["M9", 156.664, 210.160],
    ["M9", 156.664, 216.160],
    ["M9", 156.664, 254.160],
    ["M9", 156.664, 260.160],
    ["M9", 156.664, 266.160],
    ["M9", 156.664, 304.160],
    ["M9", 156.664, 310.160],
    ["M9", 156.664, 316.160],
    ["M9", 156.664, 354.160],
    ["M9", 156.664, 360.160],
    ["M9", 156.664, 366.160],
    ["M9", 156.664, 404.160],
    ["M9", 156.664, 410.160],
    ["M9", 156.664, 416.160],
    ["M9", 181.664, 29.160],
    ["M9", 181.664, 35.160],
    ["M9", 181.664, 41.160],
    ["M9", 181.664, 79.160],
    ["M9", 181.664, 85.160],
    ["M9", 181.664, 91.160],
    ["M9", 181.664, 129.160],
    ["M9", 181.664, 135.160],
    ["M9", 181.664, 141.160],
    ["M9", 181.664, 179.160],
    ["M9", 181.664, 185.160],
    ["M9", 181.664, 191.160],
    ["M9", 181.664, 229.160],
    ["M9", 181.664, 235.160],
    ["M9", 181.664, 241.160],
    ["M9", 181.664, 279.160],
    ["M9", 181.664, 285.160],
    ["M9", 181.664, 291.160],
    ["M9", 181.664, 329.160],
    ["M9", 181.664, 335.160],
    ["M9", 181.664, 341.160],
    ["M9", 181.664, 379.160],
    ["M9", 181.664, 385.160],
    ["M9", 181.664, 391.160],
    ["M9", 206.664, 4.160],
    ["M9", 206.664, 10.160],
    ["M9", 206.664, 16.160],
    ["M9", 206.664, 54.160],
    ["M9", 206.664, 60.160],
    ["M9", 206.664, 66.160],
    ["M9", 206.664, 104.160],
    ["M9", 206.664, 110.160],
    ["M9", 206.664, 116.160],
    ["M9", 206.664, 154.160],
    ["M9", 206.664, 160.160],
    ["M9", 206.664, 166.160],
    ["M9", 206.664, 254.160],
    ["M9", 206.664, 260.160],
    ["M9", 206.664, 266.160],
    ["M9", 206.664, 304.160],
    ["M9", 206.664, 310.160],
    ["M9", 206.664, 316.160],
    ["M9", 206.664, 354.160],
    ["M9", 206.664, 360.160],
    ["M9", 206.664, 366.160],
    ["M9", 206.664, 404.160],
    ["M9", 206.664, 410.160],
    ["M9", 206.664, 416.160],
    ["M9", 231.664, 29.160],
    ["M9", 231.664, 35.160],
    ["M9", 231.664, 41.160],
    ["M9", 231.664, 79.160],
    ["M9", 231.664, 85.160],
    ["M9", 231.664, 91.160],
    ["M9", 231.664, 129.160],
    ["M9", 231.664, 135.160],
    ["M9", 231.664, 141.160],
    ["M9", 231.664, 179.160],
    ["M9", 231.664, 185.160],
    ["M9", 231.664, 191.160],
    ["M9", 231.664, 229.160],
    ["M9", 231.664, 235.160],
    ["M9", 231.664, 241.160],
    ["M9", 231.664, 279.160],
    ["M9", 231.664, 285.160],
    ["M9", 231.664, 291.160],
    ["M9", 231.664, 329.160],
    ["M9", 231.664, 335.160],
    ["M9", 231.664, 341.160],
    ["M9", 231.664, 379.160],
    ["M9", 231.664, 385.160],
    ["M9", 231.664, 391.160],
    ["M9", 256.664, 4.160],
    ["M9", 256.664, 10.160],
    ["M9", 256.664, 16.160],
    ["M9", 256.664, 54.160],
    ["M9", 256.664, 60.160],
    ["M9", 256.664, 66.160],
    ["M9", 256.664, 104.160],
    ["M9", 256.664, 110.160],
    ["M9", 256.664, 116.160],
    ["M9", 256.664, 154.160],
    ["M9", 256.664, 160.160],
    ["M9", 256.664, 166.160],
    ["M9", 256.664, 204.160],
    ["M9", 256.664, 210.160],
    ["M9", 256.664, 216.160],
    ["M9", 256.664, 254.160],
    ["M9", 256.664, 260.160],
    ["M9", 256.664, 266.160],
    ["M9", 256.664, 304.160],
    ["M9", 256.664, 310.160],
    ["M9", 256.664, 316.160],
    ["M9", 256.664, 354.160],
    ["M9", 256.664, 360.160],
    ["M9", 256.664, 366.160],
    ["M9", 256.664, 404.160],
    ["M9", 256.664, 410.160],
    ["M9", 256.664, 416.160],
    ["M9", 281.664, 29.160],
    ["M9", 281.664, 35.160],
    ["M9", 281.664, 41.160],
    ["M9", 281.664, 79.160],
    ["M9", 281.664, 85.160],
    ["M9", 281.664, 91.160],
    ["M9", 281.664, 129.160],
    ["M9", 281.664, 135.160],
    ["M9", 281.664, 141.160],
    ["M9", 281.664, 179.160],
    ["M9", 281.664, 185.160],
    ["M9", 281.664, 191.160],
    ["M9", 281.664, 229.160],
    ["M9", 281.664, 235.160],
    ["M9", 281.664, 241.160],
    ["M9", 281.664, 279.160],
    ["M9", 281.664, 285.160],
    ["M9", 281.664, 291.160],
    ["M9", 281.664, 329.160],
    ["M9", 281.664, 335.160],
    ["M9", 281.664, 341.160],
    ["M9", 281.664, 379.160],
    ["M9", 281.664, 385.160],
    ["M9", 281.664, 391.160],
    ["M9", 306.664, 4.160],
    ["M9", 306.664, 10.160],
    ["M9", 306.664, 16.160],
    ["M9", 306.664, 54.160],
    ["M9", 306.664, 60.160],
    ["M9", 306.664, 66.160],
    ["M9", 306.664, 104.160],
    ["M9", 306.664, 110.160],
    ["M9", 306.664, 116.160],
    ["M9", 306.664, 154.160],
    ["M9", 306.664, 160.160],
    ["M9", 306.664, 166.160],
    ["M9", 306.664, 204.160],
    ["M9", 306.664, 210.160],
    ["M9", 306.664, 216.160],
    ["M9", 306.664, 254.160],
    ["M9", 306.664, 260.160],
    ["M9", 306.664, 266.160],
    ["M9", 306.664, 304.160],
    ["M9", 306.664, 310.160],
    ["M9", 306.664, 316.160],
    ["M9", 306.664, 354.160],
    ["M9", 306.664, 360.160],
    ["M9", 306.664, 366.160],
    ["M9", 306.664, 404.160],
    ["M9", 306.664, 410.160],
    ["M9", 306.664, 416.160],
    ["M9", 331.664, 29.160],
    ["M9", 331.664, 35.160],
    ["M9", 331.664, 41.160],
    ["M9", 331.664, 79.160],
    ["M9", 331.664, 85.160],
    ["M9", 331.664, 91.160],
    ["M9", 331.664, 129.160],
    ["M9", 331.664, 135.160],
    ["M9", 331.664, 141.160],
    ["M9", 331.664, 179.160],
    ["M9", 331.664, 185.160],
    ["M9", 331.664, 191.160],
    ["M9", 331.664, 229.160],
    ["M9", 331.664, 235.160],
    ["M9", 331.664, 241.160],
    ["M9", 331.664, 279.160],
    ["M9", 331.664, 285.160],
    ["M9", 331.664, 291.160],
    ["M9", 331.664, 329.160],
    ["M9", 331.664, 335.160],
    ["M9", 331.664, 341.160],
    ["M9", 331.664, 379.160],
    ["M9", 331.664, 385.160],
    ["M9", 331.664, 391.160]
]
sources.VSS = [
    ["M9", 14.664, 29.160],
    ["M9", 14.664, 35.160],
    ["M9", 14.664, 41.160],
    ["M9", 14.664, 79.160],
    ["M9", 14.664, 85.160],
    ["M9", 14.664, 91.160],
    ["M9", 14.664, 129.160],
    ["M9", 14.664, 135.160],
    ["M9", 14.664, 141.160],
    ["M9", 14.664, 179.160],
    ["M9", 14.664, 185.160],
    ["M9", 14.664, 191.160],
    ["M9", 14.664, 229.160],
    ["M9", 14.664, 235.160],
    ["M9", 14.664, 241.160],
    ["M9", 14.664, 279.160],
    ["M9", 14.664, 285.160],
    ["M9", 14.664, 291.160],
    ["M9", 14.664, 329.160],
    ["M9", 14.664, 335.160],
    ["M9", 14.664, 341.160],
    ["M9", 14.664, 379.160],
    ["M9", 14.664, 385.160],
    ["M9", 14.664, 391.160],
    ["M9", 39.664, 4.160],
    ["M9", 39.664, 10.160],
    ["M9", 39.664, 16.160],
    ["M9", 39.664, 54.160],
    ["M9", 39.664, 60.160],
    ["M9", 39.664, 66.160],
    ["M9", 39.664, 104.160],
    ["M9", 39.664, 110.160],
    ["M9", 39.664, 116.160],
    ["M9", 39.664, 154.160],
    ["M9", 39.664, 160.160],
    ["M9", 39.664, 166.160],
    ["M9", 39.664, 204.160],
    ["M9", 39.664, 210.160],
    ["M9", 39.664, 216.160],
    ["M9", 39.664, 254.160],
    ["M9", 39.664, 260.160],
    ["M9", 39.664, 266.160],
    ["M9", 39.664, 304.160],
    ["M9", 39.664, 310.160],
    ["M9", 39.664, 316.160],
    ["M9", 39.664, 354.160],
    ["M9", 39.664, 360.160],
    ["M9", 39.664, 366.160],
    ["M9", 39.664, 404.160],
    ["M9", 39.664, 410.160],
    ["M9", 39.664, 416.160],
    ["M9", 64.664, 29.160],
    ["M9", 64.664, 35.160],
    ["M9", 64.664, 41.160],
    ["M9", 64.664, 79.160],
    ["M9", 64.664, 85.160],
    ["M9", 64.664, 91.160],
    ["M9", 64.664, 129.160],
    ["M9", 64.664, 135.160],
    ["M9", 64.664, 141.160],
    ["M9", 64.664, 179.160],
    ["M9", 64.664, 185.160],
    ["M9", 64.664, 191.160],
    ["M9", 64.664, 229.160],
    ["M9", 64.664, 235.160],
    ["M9", 64.664, 241.160],
    ["M9", 64.664, 279.160],
    ["M9", 64.664, 285.160],
    ["M9", 64.664, 291.160],
    ["M9", 64.664, 329.160],
    ["M9", 64.664, 335.160],
    ["M9", 64.664, 341.160],
    ["M9", 64.664, 379.160],
    ["M9", 64.664, 385.160],
    ["M9", 64.664, 391.160],
    ["M9", 89.664, 4.160],
    ["M9", 89.664, 10.160],
    ["M9", 89.664, 16.160],
    ["M9", 89.664, 54.160],
    ["M9", 89.664, 60.160],
    ["M9", 89.664, 66.160],
    ["M9", 89.664, 104.160],
    ["M9", 89.664, 110.160],
    ["M9", 89.664, 116.160],
    ["M9", 89.664, 154.160],
    ["M9", 89.664, 160.160],
    ["M9", 89.664, 166.160],
    ["M9", 89.664, 204.160],
    ["M9", 89.664, 210.160],
    ["M9", 89.664, 216.160],
    ["M9", 89.664, 254.160],
    ["M9", 89.664, 260.160],
    ["M9", 89.664, 266.160],
    ["M9", 89.664, 304.160],
    ["M9", 89.664, 310.160],
    ["M9", 89.664, 316.160],
    ["M9", 89.664, 354.160],
    ["M9", 89.664, 360.160],
    ["M9", 89.664, 366.160],
    ["M9", 89.664, 404.160],
    ["M9", 89.664, 410.160],
    ["M9", 89.664, 416.160],
    ["M9", 114.664, 29.160],
    ["M9", 114.664, 35.160],
    ["M9", 114.664, 41.160],
    ["M9", 114.664, 79.160],
    ["M9", 114.664, 85.160],
    ["M9", 114.664, 91.160],
    ["M9", 114.664, 129.160],
    ["M9", 114.664, 135.160],
    ["M9", 114.664, 141.160],
    ["M9", 114.664, 179.160],
    ["M9", 114.664, 185.160],
    ["M9", 114.664, 191.160],
    ["M9", 114.664, 229.160],
    ["M9", 114.664, 235.160],
    ["M9", 114.664, 241.160],
    ["M9", 114.664, 279.160],
    ["M9", 114.664, 285.160],
    ["M9", 114.664, 291.160],
    ["M9", 114.664, 329.160],
    ["M9", 114.664, 335.160],
    ["M9", 114.664, 341.160],
    ["M9", 114.664, 379.160],
    ["M9", 114.664, 385.160],
    ["M9", 114.664, 391.160],
    ["M9", 139.664, 4.160],
    ["M9", 139.664, 10.160],
    ["M9", 139.664, 16.160],
    ["M9", 139.664, 54.160],
    ["M9", 139.664, 60.160],
    ["M9", 139.664, 66.160],
    ["M9", 139.664, 104.160],
    ["M9", 139.664, 110.160],
    ["M9", 139.664, 116.160],
    ["M9", 139.664, 154.160],
    ["M9", 139.664, 160.160],
    ["M9", 139.664, 166.160],
    ["M9", 139.664, 204.160],
    ["M9", 139.664, 210.160],
    ["M9", 139.664, 216.160],
    ["M9", 139.664, 254.160],
    ["M9", 139.664, 260.160],
    ["M9", 139.664, 266.160],
    ["M9", 139.664, 304.160],
    ["M9", 139.664, 310.160],
    ["M9", 139.664, 316.160],
    ["M9", 139.664, 354.160],
    ["M9", 139.664, 360.160],
    ["M9", 139.664, 366.160],
    ["M9", 139.664, 404.160],
    ["M9", 139.664, 410.160],
    ["M9", 139.664, 416.160],
    ["M9", 164.664, 29.160],
    ["M9", 164.664, 35.160],
    ["M9", 164.664, 41.160],
    ["M9", 164.664, 79.160],
    ["M9", 164.664, 85.160],
    ["M9", 164.664, 91.160],
    ["M9", 164.664, 129.160],
    ["M9", 164.664, 135.160],
    ["M9", 164.664, 141.160],
    ["M9", 164.664, 179.160],
    ["M9", 164.664, 185.160],
    ["M9", 164.664, 191.160],
    ["M9", 164.664, 229.160],
    ["M9", 164.664, 235.160],
    ["M9", 164.664, 241.160],
    ["M9", 164.664, 279.160],
    ["M9", 164.664, 285.160],
    ["M9", 164.664, 291.160],
    ["M9", 164.664, 329.160],
    ["M9", 164.664, 335.160],
    ["M9", 164.664, 341.160],
    ["M9", 164.664, 379.160],
    ["M9", 164.664, 385.160],
    ["M9", 164.664, 391.160],
    ["M9", 189.664, 4.160],
    ["M9", 189.664, 10.160],
    ["M9", 189.664, 16.160],
    ["M9", 189.664, 54.160],
    ["M9", 189.664, 60.160],
    ["M9", 189.664, 66.160],
    ["M9", 189.664, 104.160],
    ["M9", 189.664, 110.160],
    ["M9", 189.664, 116.160],
    ["M9", 189.664, 154.160],
    ["M9", 189.664, 160.160],
    ["M9", 189.664, 166.160],
    ["M9", 189.664, 204.160],
    ["M9", 189.664, 210.160],
    ["M9", 189.664, 216.160],
    ["M9", 189.664, 254.160],
    ["M9", 189.664, 260.160],
    ["M9", 189.664, 266.160],
    ["M9", 189.664, 304.160],
    ["M9", 189.664, 310.160],
    ["M9", 189.664, 316.160],
    ["M9", 189.664, 354.160],
    ["M9", 189.664, 360.160],
    ["M9", 189.664, 366.160],
    ["M9", 189.664, 404.160],
    ["M9", 189.664, 410.160],
    ["M9", 189.664, 416.160],
    ["M9", 214.664, 29.160],
    ["M9", 214.664, 35.160],
    ["M9", 214.664, 41.160],
    ["M9", 214.664, 79.160],
    ["M9", 214.664, 85.160],
    ["M9", 214.664, 91.160],
    ["M9", 214.664, 129.160],
    ["M9", 214.664, 135.160],
    ["M9", 214.664, 141.160],
    ["M9", 214.664, 179.160],
    ["M9", 214.664, 185.160],
    ["M9", 214.664, 191.160],
    ["M9", 214.664, 279.160],
    ["M9", 214.664, 285.160],
    ["M9", 214.664, 291.160],
    ["M9", 214.664, 329.160],
    ["M9", 214.664, 335.160],
    ["M9", 214.664, 341.160],
    ["M9", 214.664, 379.160],
    ["M9", 214.664, 385.160],
    ["M9", 214.664, 391.160],
    ["M9", 239.664, 4.160],
    ["M9", 239.664, 10.160],
    ["M9", 239.664, 16.160],
    ["M9", 239.664, 54.160],
    ["M9", 239.664, 60.160],
    ["M9", 239.664, 66.160],
    ["M9", 239.664, 104.160],
    ["M9", 239.664, 110.160],
    ["M9", 239.664, 116.160],
    ["M9", 239.664, 154.160],
    ["M9", 239.664, 160.160],
    ["M9", 239.664, 166.160],
    ["M9", 239.664, 204.160],
    ["M9", 239.664, 210.160],
    ["M9", 239.664, 216.160],
    ["M9", 239.664, 254.160],
    ["M9", 239.664, 260.160],
    ["M9", 239.664, 266.160],
    ["M9", 239.664, 304.160],
    ["M9", 239.664, 310.160],
    ["M9", 239.664, 316.160],
    ["M9", 239.664, 354.160],
    ["M9", 239.664, 360.160],
    ["M9", 239.664, 366.160],
    ["M9", 239.664, 404.160],
    ["M9", 239.664, 410.160],
    ["M9", 239.664, 416.160],
    ["M9", 264.664, 29.160],
    ["M9", 264.664, 35.160],
    ["M9", 264.664, 41.160],
    ["M9", 264.664, 79.160],
    ["M9", 264.664, 85.160],
    ["M9", 264.664, 91.160],
    ["M9", 264.664, 129.160],
    ["M9", 264.664, 135.160],
    ["M9", 264.664, 141.160],
    ["M9", 264.664, 179.160],
    ["M9", 264.664, 185.160],
    ["M9", 264.664, 191.160],
    ["M9", 264.664, 229.160],
    ["M9", 264.664, 235.160],
    ["M9", 264.664, 241.160],
    ["M9", 264.664, 279.160],
    ["M9", 264.664, 285.160],
    ["M9", 264.664, 291.160],
    ["M9", 264.664, 329.160],
    ["M9", 264.664, 335.160],
    ["M9", 264.664, 341.160],
    ["M9", 264.664, 379.160],
    ["M9", 264.664, 385.160],
    ["M9", 264.664, 391.160],
    ["M9", 289.664, 4.160],
    ["M9", 289.664, 10.160],
    ["M9", 289.664, 16.160],
    ["M9", 289.664, 54.160],
    ["M9", 289.664, 60.160],
    ["M9", 289.664, 66.160],
    ["M9", 289.664, 104.160],
    ["M9", 289.664, 110.160],
    ["M9", 289.664, 116.160],
    ["M9", 289.664, 154.160],
    ["M9", 289.664, 160.160],
    ["M9", 289.664, 166.160],
    ["M9", 289.664, 204.160],
    ["M9", 289.664, 210.160],
    ["M9", 289.664, 216.160],
    ["M9", 289.664, 254.160],
    ["M9", 289.664, 260.160],
    ["M9", 289.664, 266.160],
    ["M9", 289.664, 304.160],
    ["M9", 289.664, 310.160],
    ["M9", 289.664, 316.160],
    ["M9", 289.664, 354.160],
    ["M9", 289.664, 360.160],
    ["M9", 289.664, 366.160],
    ["M9", 289.664, 404.160],
    ["M9", 289.664, 410.160],
    ["M9", 289.664, 416.160],
    ["M9", 314.664, 29.160],
    ["M9", 314.664, 35.160],
    ["M9", 314.664, 41.160],
    ["M9", 314.664, 79.160],
    ["M9", 314.664, 85.160],
    ["M9", 314.664, 91.160],
    ["M9", 314.664, 129.160],
    ["M9", 314.664, 135.160],
    ["M9", 314.664, 141.160],
    ["M9", 314.664, 179.160],
    ["M9", 314.664, 185.160],
    ["M9", 314.664, 191.160],
    ["M9", 314.664, 229.160],
    ["M9", 314.664, 235.160],
    ["M9", 314.664, 241.160],
    ["M9", 314.664, 279.160],
    ["M9", 314.664, 285.160],
    ["M9", 314.664, 291.160],
    ["M9", 314.664, 329.160],
    ["M9", 314.664, 335.160],
    ["M9", 314.664, 341.160],
    ["M9", 314.664, 379.160],
    ["M9", 314.664, 385.160],
    ["M9", 314.664, 391.160],
    ["M9", 339.664, 4.160],
    ["M9", 339.664, 10.160],
    ["M9", 339.664, 16.160],
    ["M9", 339.664, 54.160],
    ["M9", 339.664, 60.160],
    ["M9", 339.664, 66.160],
    ["M9", 339.664, 104.160],
    ["M9", 339.664, 110.160],
    ["M9", 339.664, 116.160],
    ["M9", 339.664, 154.160],
    ["M9", 339.664, 160.160],
    ["M9", 339.664, 166.160],
    ["M9", 339.664, 204.160],
    ["M9", 339.664, 210.160],
    ["M9", 339.664, 216.160],
    ["M9", 339.664, 254.160],
    ["M9", 339.664, 260.160],
    ["M9", 339.664, 266.160],
    ["M9", 339.664, 304.160],
    ["M9", 339.664, 310.160],
    ["M9", 339.664, 316.160],
    ["M9", 339.664, 354.160],
    ["M9", 339.664, 360.160],
    ["M9", 339.664, 366.160],
    ["M9", 339.664, 404.160],
    ["M9", 339.664, 410.160],
    ["M9", 339.664, 416.160]
]
sources.VDDA = [
    ["M9", 208.364, 229.160],
    ["M9", 208.364, 235.160],
    ["M9", 208.364, 241.160]
]
sources.VSSA = [
    ["M9", 212.964, 204.160],
    ["M9", 212.964, 210.160],
    ["M9", 212.964, 216.160]
]
