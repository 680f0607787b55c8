#----------------------------------------------------------------------
# brent_vde_power.toml  Bump feed points for static IR drop
#----------------------------------------------------------------------
# Written by flow/brent_vde/pdn_corridor.tcl in the floorplan stage.
[power]
sources.VDD = [
    ["M9", 26.976, 10.160],
    ["M9", 26.976, 16.160],
    ["M9", 26.976, 54.160],
    ["M9", 26.976, 60.160],
    ["M9", 26.976, 66.160],
    ["M9", 26.976, 104.160],
    ["M9", 26.976, 110.160],
    ["M9", 26.976, 116.160],
    ["M9", 26.976, 154.160],
    ["M9", 26.976, 160.160],
    ["M9", 26.976, 166.160],
    ["M9", 26.976, 204.160],
    ["M9", 26.976, 210.160],
    ["M9", 26.976, 216.160],
    ["M9", 26.976, 254.160],
    ["M9", 26.976, 260.160],
    ["M9", 26.976, 266.160],
    ["M9", 26.976, 304.160],
    ["M9", 26.976, 310.160],
    ["M9", 26.976, 316.160],
    ["M9", 26.976, 354.160],
    ["M9", 26.976, 360.160],
    ["M9", 26.976, 366.160],
    ["M9", 26.976, 404.160],
    ["M9", 26.976, 410.160],
    ["M9", 26.976, 416.160],
    ["M9", 51.976, 29.160],
    ["M9", 51.976, 35.160],
    ["M9", 51.976, 41.160],
    ["M9", 51.976, 79.160],
    ["M9", 51.976, 85.160],
    ["M9", 51.976, 91.160],
    ["M9", 51.976, 129.160],
    ["M9", 51.976, 135.160],
    ["M9", 51.976, 141.160],
    ["M9", 51.976, 179.160],
    ["M9", 51.976, 185.160],
    ["M9", 51.976, 191.160],
    ["M9", 51.976, 229.160],
    ["M9", 51.976, 235.160],
    ["M9", 51.976, 241.160],
    ["M9", 51.976, 279.160],
    ["M9", 51.976, 285.160],
    ["M9", 51.976, 291.160],
    ["M9", 51.976, 329.160],
    ["M9", 51.976, 335.160],
    ["M9", 51.976, 341.160],
    ["M9", 51.976, 379.160],
    ["M9", 51.976, 385.160],
    ["M9", 51.976, 391.160],
    ["M9", 76.976, 10.160],
    ["M9", 76.976, 16.160],
    ["M9", 76.976, 54.160],
    ["M9", 76.976, 60.160],
    ["M9", 76.976, 66.160],
    ["M9", 76.976, 104.160],
    ["M9", 76.976, 110.160],
    ["M9", 76.976, 116.160],
    ["M9", 76.976, 154.160],
    ["M9", 76.976, 160.160],
    ["M9", 76.976, 166.160],
    ["M9", 76.976, 204.160],
    ["M9", 76.976, 210.160],
    ["M9", 76.976, 216.160],
    ["M9", 76.976, 254.160],
    ["M9", 76.976, 260.160],
    ["M9", 76.976, 266.160],
    ["M9", 76.976, 304.160],
    ["M9", 76.976, 310.160],
    ["M9", 76.976, 316.160],
    ["M9", 76.976, 354.160],
    ["M9", 76.976, 360.160],
    ["M9", 76.976, 366.160],
    ["M9", 76.976, 404.160],
    ["M9", 76.976, 410.160],
    ["M9", 76.976, 416.160],
    ["M9", 101.976, 29.160],
    ["M9", 101.976, 35.160],
    ["M9", 101.976, 41.160],
    ["M9", 101.976, 79.160],
    ["M9", 101.976, 85.160],
    ["M9", 101.976, 91.160],
    ["M9", 101.976, 129.160],
    ["M9", 101.976, 135.160],
    ["M9", 101.976, 141.160],
    ["M9", 101.976, 179.160],
    ["M9", 101.976, 185.160],
    ["M9", 101.976, 191.160],
    ["M9", 101.976, 229.160],
    ["M9", 101.976, 235.160],
    ["M9", 101.976, 241.160],
    ["M9", 101.976, 279.160],
    ["M9", 101.976, 285.160],
    ["M9", 101.976, 291.160],
    ["M9", 101.976, 329.160],
    ["M9", 101.976, 335.160],
    ["M9", 101.976, 341.160],
    ["M9", 101.976, 379.160],
    ["M9", 101.976, 385.160],
    ["M9", 101.976, 391.160],
    ["M9", 126.976, 10.160],
    ["M9", 126.976, 16.160],
    ["M9", 126.976, 54.160],
    ["M9", 126.976, 60.160],
    ["M9", 126.976, 66.160],
    ["M9", 126.976, 104.160],
    ["M9", 126.976, 110.160],
    ["M9", 126.976, 116.160],
    ["M9", 126.976, 154.160],
    ["M9", 126.976, 160.160],
    ["M9", 126.976, 166.160],
    ["M9", 126.976, 204.160],
    ["M9", 126.976, 210.160],
    ["M9", 126.976, 216.160],
    ["M9", 126.976, 254.160],
    ["M9", 126.976, 260.160],
    ["M9", 126.976, 266.160],
    ["M9", 126.976, 304.160],
    ["M9", 126.976, 310.160],
    ["M9", 126.976, 316.160],
    ["M9", 126.976, 354.160],
    ["M9", 126.976, 360.160],
    ["M9", 126.976, 366.160],
    ["M9", 126.976, 404.160],
    ["M9", 126.976, 410.160],
    ["M9", 126.976, 416.160],
    ["M9", 151.976, 29.160],
    ["M9", 151.976, 35.160],
    ["M9", 151.976, 41.160],
    ["M9", 151.976, 79.160],
    ["M9", 151.976, 85.160],
    ["M9", 151.976, 91.160],
    ["M9", 151.976, 129.160],
    ["M9", 151.976, 135.160],
    ["M9", 151.976, 141.160],
    ["M9", 151.976, 179.160],
    ["M9", 151.976, 185.160],
    ["M9", 151.976, 191.160],
    ["M9", 151.976, 229.160],
    ["M9", 151.976, 235.160],
    ["M9", 151.976, 241.160],
    ["M9", 151.976, 279.160],
    ["M9", 151.976, 285.160],
    ["M9", 151.976, 291.160],
    ["M9", 151.976, 329.160],
    ["M9", 151.976, 335.160],
    ["M9", 151.976, 341.160],
    ["M9", 151.976, 379.160],
    ["M9", 151.976, 385.160],
    ["M9", 151.976, 391.160],
    ["M9", 176.976, 10.160],
    ["M9", 176.976, 16.160],
    ["M9", 176.976, 54.160],
    ["M9", 176.976, 60.160],
    ["M9", 176.976, 66.160],
    ["M9", 176.976, 104.160],
    ["M9", 176.976, 110.160],
    ["M9", 176.976, 116.160],
    ["M9", 176.976, 154.160],
    ["M9", 176.976, 160.160],
    ["M9", 176.976, 166.160],
    ["M9", 176.976, 204.160],
    ["M9", 176.976, 210.160],
    ["M9", 176.976, 216.160],
    ["M9", 176.976, 254.160],
    ["M9", 176.976, 260.160],
    ["M9", 176.976, 266.160],
    ["M9", 176.976, 304.160],
    ["M9", 176.976, 310.160],
    ["M9", 176.976, 316.160],
    ["M9", 176.976, 354.160],
    ["M9", 176.976, 360.160],
    ["M9", 176.976, 366.160],
    ["M9", 176.976, 404.160],
    ["M9", 176.976, 410.160],
    ["M9", 176.976, 416.160],
    ["M9", 201.976, 29.160],
    ["M9", 201.976, 35.160],
    ["M9", 201.976, 41.160],
    ["M9", 201.976, 79.160],
    ["M9", 201.976, 85.160],
    ["M9", 201.976, 91.160],
    ["M9", 201.976, 129.160],
    ["M9", 201.976, 135.160],
    ["M9", 201.976, 141.160],
    ["M9", 201.976, 179.160],
    ["M9", 201.976, 185.160],
    ["M9", 201.976, 191.160],
    ["M9", 201.976, 279.160],
    ["M9", 201.976, 285.160],
    ["M9", 201.976, 291.160],
    ["M9", 201.976, 329.160],
    ["M9", 201.976, 335.160],
    ["M9", 201.976, 341.160],
    ["M9", 201.976, 379.160],
    ["M9", 201.976, 385.160],
    ["M9", 201.976, 391.160],
    ["M9", 226.976, 10.160],
    ["M9", 226.976, 16.160],
    ["M9", 226.976, 54.160],
    ["M9", 226.976, 60.160],
    ["M9", 226.976, 66.160],
    ["M9", 226.976, 104.160],
    ["M9", 226.976, 110.160],
    ["M9", 226.976, 116.160],
    ["M9", 226.976, 154.160],
    ["M9", 226.976, 160.160],
    ["M9", 226.976, 166.160],
    ["M9", 226.976, 204.160],
    ["M9", 226.976, 210.160],
    ["M9", 226.976, 216.160],
    ["M9", 226.976, 254.160],
    ["M9", 226.976, 260.160],
    ["M9", 226.976, 266.160],
    ["M9", 226.976, 304.160],
    ["M9", 226.976, 310.160],
    ["M9", 226.976, 316.160],
    ["M9", 226.976, 354.160],
    ["M9", 226.976, 360.160],
    ["M9", 226.976, 366.160],
    ["M9", 226.976, 404.160],
    ["M9", 226.976, 410.160],
    ["M9", 226.976, 416.160],
    ["M9", 251.976, 29.160],
    ["M9", 251.976, 35.160],
    ["M9", 251.976, 41.160],
    ["M9", 251.976, 79.160],
    ["M9", 251.976, 85.160],
    ["M9", 251.976, 91.160],
    ["M9", 251.976, 129.160],
    ["M9", 251.976, 135.160],
    ["M9", 251.976, 141.160],
    ["M9", 251.976, 179.160],
    ["M9", 251.976, 185.160],
    ["M9", 251.976, 191.160],
    ["M9", 251.976, 229.160],
    ["M9", 251.976, 235.160],
    ["M9", 251.976, 241.160],
    ["M9", 251.976, 279.160],
    ["M9", 251.976, 285.160],
    ["M9", 251.976, 291.160],
    ["M9", 251.976, 329.160],
    ["M9", 251.976, 335.160],
    ["M9", 251.976, 341.160],
    ["M9", 251.976, 379.160],
    ["M9", 251.976, 385.160],
    ["M9", 251.976, 391.160],
    ["M9", 276.976, 10.160],
    ["M9", 276.976, 16.160],
    ["M9", 276.976, 54.160],
    ["M9", 276.976, 60.160],
    ["M9", 276.976, 66.160],
    ["M9", 276.976, 104.160],
    ["M9", 276.976, 110.160],
    ["M9", 276.976, 116.160],
    ["M9", 276.976, 154.160],
    ["M9", 276.976, 160.160],
    ["M9", 276.976, 166.160],
    ["M9", 276.976, 204.160],
    ["M9", 276.976, 210.160],
    ["M9", 276.976, 216.160],
    ["M9", 276.976, 254.160],
    ["M9", 276.976, 260.160],
    ["M9", 276.976, 266.160],
    ["M9", 276.976, 304.160],
    ["M9", 276.976, 310.160],
    ["M9", 276.976, 316.160],
    ["M9", 276.976, 354.160],
    ["M9", 276.976, 360.160],
    ["M9", 276.976, 366.160],
    ["M9", 276.976, 404.160],
    ["M9", 276.976, 410.160],
    ["M9", 276.976, 416.160],
    ["M9", 301.976, 29.160],
    ["M9", 301.976, 35.160],
    ["M9", 301.976, 41.160],
    ["M9", 301.976, 79.160],
    ["M9", 301.976, 85.160],
    ["M9", 301.976, 91.160],
    ["M9", 301.976, 129.160],
    ["M9", 301.976, 135.160],
    ["M9", 301.976, 141.160],
    ["M9", 301.976, 179.160],
    ["M9", 301.976, 185.160],
    ["M9", 301.976, 191.160],
    ["M9", 301.976, 229.160],
    ["M9", 301.976, 235.160],
    ["M9", 301.976, 241.160],
    ["M9", 301.976, 279.160],
    ["M9", 301.976, 285.160],
    ["M9", 301.976, 291.160],
    ["M9", 301.976, 329.160],
    ["M9", 301.976, 335.160],
    ["M9", 301.976, 341.160],
    ["M9", 301.976, 379.160],
    ["M9", 301.976, 385.160],
    ["M9", 301.976, 391.160],
    ["M9", 326.976, 10.160],
    ["M9", 326.976, 16.160],
    ["M9", 326.976, 54.160],
    ["M9", 326.976, 60.160],
    ["M9", 326.976, 66.160],
    ["M9", 326.976, 104.160],
    ["M9", 326.976, 110.160],
    ["M9", 326.976, 116.160],
    ["M9", 326.976, 154.160],
    ["M9", 326.976, 160.160],
    ["M9", 326.976, 166.160],
    ["M9", 326.976, 204.160],
    ["M9", 326.976, 210.160],
    ["M9", 326.976, 216.160],
    ["M9", 326.976, 254.160],
    ["M9", 326.976, 260.160],
    ["M9", 326.976, 266.160],
    ["M9", 326.976, 304.160],
    ["M9", 326.976, 310.160],
    ["M9", 326.976, 316.160],
    ["M9", 326.976, 354.160],
    ["M9", 326.976, 360.160],
    ["M9", 326.976, 366.160],
    ["M9", 326.976, 404.160],
    ["M9", 326.976, 410.160],
    ["M9", 326.976, 416.160]
]
sources.VSS = [
    ["M9", 34.976, 29.160],
    ["M9", 34.976, 35.160],
    ["M9", 34.976, 41.160],
    ["M9", 34.976, 79.160],
    ["M9", 34.976, 85.160],
    ["M9", 34.976, 91.160],
    ["M9", 34.976, 129.160],
    ["M9", 34.976, 135.160],
    ["M9", 34.976, 141.160],
    ["M9", 34.976, 179.160],
    ["M9", 34.976, 185.160],
    ["M9", 34.976, 191.160],
    ["M9", 34.976, 229.160],
    ["M9", 34.976, 235.160],
    ["M9", 34.976, 241.160],
    ["M9", 34.976, 279.160],
    ["M9", 34.976, 285.160],
    ["M9", 34.976, 291.160],
    ["M9", 34.976, 329.160],
    ["M9", 34.976, 335.160],
    ["M9", 34.976, 341.160],
    ["M9", 34.976, 379.160],
    ["M9", 34.976, 385.160],
    ["M9", 34.976, 391.160],
    ["M9", 59.976, 16.160],
    ["M9", 59.976, 54.160],
    ["M9", 59.976, 60.160],
    ["M9", 59.976, 66.160],
    ["M9", 59.976, 104.160],
    ["M9", 59.976, 110.160],
    ["M9", 59.976, 116.160],
    ["M9", 59.976, 154.160],
    ["M9", 59.976, 160.160],
    ["M9", 59.976, 166.160],
    ["M9", 59.976, 204.160],
    ["M9", 59.976, 210.160],
    ["M9", 59.976, 216.160],
    ["M9", 59.976, 254.160],
    ["M9", 59.976, 260.160],
    ["M9", 59.976, 266.160],
    ["M9", 59.976, 304.160],
    ["M9", 59.976, 310.160],
    ["M9", 59.976, 316.160],
    ["M9", 59.976, 354.160],
    ["M9", 59.976, 360.160],
    ["M9", 59.976, 366.160],
    ["M9", 59.976, 404.160],
    ["M9", 59.976, 410.160],
    ["M9", 59.976, 416.160],
    ["M9", 84.976, 29.160],
    ["M9", 84.976, 35.160],
    ["M9", 84.976, 41.160],
    ["M9", 84.976, 79.160],
    ["M9", 84.976, 85.160],
    ["M9", 84.976, 91.160],
    ["M9", 84.976, 129.160],
    ["M9", 84.976, 135.160],
    ["M9", 84.976, 141.160],
    ["M9", 84.976, 179.160],
    ["M9", 84.976, 185.160],
    ["M9", 84.976, 191.160],
    ["M9", 84.976, 229.160],
    ["M9", 84.976, 235.160],
    ["M9", 84.976, 241.160],
    ["M9", 84.976, 279.160],
    ["M9", 84.976, 285.160],
    ["M9", 84.976, 291.160],
    ["M9", 84.976, 329.160],
    ["M9", 84.976, 335.160],
    ["M9", 84.976, 341.160],
    ["M9", 84.976, 379.160],
    ["M9", 84.976, 385.160],
    ["M9", 84.976, 391.160],
    ["M9", 109.976, 16.160],
    ["M9", 109.976, 54.160],
    ["M9", 109.976, 60.160],
    ["M9", 109.976, 66.160],
    ["M9", 109.976, 104.160],
    ["M9", 109.976, 110.160],
    ["M9", 109.976, 116.160],
    ["M9", 109.976, 154.160],
    ["M9", 109.976, 160.160],
    ["M9", 109.976, 166.160],
    ["M9", 109.976, 204.160],
    ["M9", 109.976, 210.160],
    ["M9", 109.976, 216.160],
    ["M9", 109.976, 254.160],
    ["M9", 109.976, 260.160],
    ["M9", 109.976, 266.160],
    ["M9", 109.976, 304.160],
    ["M9", 109.976, 310.160],
    ["M9", 109.976, 316.160],
    ["M9", 109.976, 354.160],
    ["M9", 109.976, 360.160],
    ["M9", 109.976, 366.160],
    ["M9", 109.976, 404.160],
    ["M9", 109.976, 410.160],
    ["M9", 109.976, 416.160],
    ["M9", 134.976, 29.160],
    ["M9", 134.976, 35.160],
    ["M9", 134.976, 41.160],
    ["M9", 134.976, 79.160],
    ["M9", 134.976, 85.160],
    ["M9", 134.976, 91.160],
    ["M9", 134.976, 129.160],
    ["M9", 134.976, 135.160],
    ["M9", 134.976, 141.160],
    ["M9", 134.976, 179.160],
    ["M9", 134.976, 185.160],
    ["M9", 134.976, 191.160],
    ["M9", 134.976, 229.160],
    ["M9", 134.976, 235.160],
    ["M9", 134.976, 241.160],
    ["M9", 134.976, 279.160],
    ["M9", 134.976, 285.160],
    ["M9", 134.976, 291.160],
    ["M9", 134.976, 329.160],
    ["M9", 134.976, 335.160],
    ["M9", 134.976, 341.160],
    ["M9", 134.976, 379.160],
    ["M9", 134.976, 385.160],
    ["M9", 134.976, 391.160],
    ["M9", 159.976, 16.160],
    ["M9", 159.976, 54.160],
    ["M9", 159.976, 60.160],
    ["M9", 159.976, 66.160],
    ["M9", 159.976, 104.160],
    ["M9", 159.976, 110.160],
    ["M9", 159.976, 116.160],
    ["M9", 159.976, 154.160],
    ["M9", 159.976, 160.160],
    ["M9", 159.976, 166.160],
    ["M9", 159.976, 204.160],
    ["M9", 159.976, 210.160],
    ["M9", 159.976, 216.160],
    ["M9", 159.976, 254.160],
    ["M9", 159.976, 260.160],
    ["M9", 159.976, 266.160],
    ["M9", 159.976, 304.160],
    ["M9", 159.976, 310.160],
    ["M9", 159.976, 316.160],
    ["M9", 159.976, 354.160],
    ["M9", 159.976, 360.160],
    ["M9", 159.976, 366.160],
    ["M9", 159.976, 404.160],
    ["M9", 159.976, 410.160],
    ["M9", 159.976, 416.160],
    ["M9", 184.976, 29.160],
    ["M9", 184.976, 35.160],
    ["M9", 184.976, 41.160],
    ["M9", 184.976, 79.160],
    ["M9", 184.976, 85.160],
    ["M9", 184.976, 91.160],
    ["M9", 184.976, 129.160],
    ["M9", 184.976, 135.160],
    ["M9", 184.976, 141.160],
    ["M9", 184.976, 179.160],
    ["M9", 184.976, 185.160],
    ["M9", 184.976, 191.160],
    ["M9", 184.976, 229.160],
    ["M9", 184.976, 235.160],
    ["M9", 184.976, 241.160],
    ["M9", 184.976, 279.160],
    ["M9", 184.976, 285.160],
    ["M9", 184.976, 291.160],
    ["M9", 184.976, 329.160],
    ["M9", 184.976, 335.160],
    ["M9", 184.976, 341.160],
    ["M9", 184.976, 379.160],
    ["M9", 184.976, 385.160],
    ["M9", 184.976, 391.160],
    ["M9", 209.976, 16.160],
    ["M9", 209.976, 54.160],
    ["M9", 209.976, 60.160],
    ["M9", 209.976, 66.160],
    ["M9", 209.976, 104.160],
    ["M9", 209.976, 110.160],
    ["M9", 209.976, 116.160],
    ["M9", 209.976, 154.160],
    ["M9", 209.976, 160.160],
    ["M9", 209.976, 166.160],
    ["M9", 209.976, 254.160],
    ["M9", 209.976, 260.160],
    ["M9", 209.976, 266.160],
    ["M9", 209.976, 304.160],
    ["M9", 209.976, 310.160],
    ["M9", 209.976, 316.160],
    ["M9", 209.976, 354.160],
    ["M9", 209.976, 360.160],
    ["M9", 209.976, 366.160],
    ["M9", 209.976, 404.160],
    ["M9", 209.976, 410.160],
    ["M9", 209.976, 416.160],
    ["M9", 234.976, 29.160],
    ["M9", 234.976, 35.160],
    ["M9", 234.976, 41.160],
    ["M9", 234.976, 79.160],
    ["M9", 234.976, 85.160],
    ["M9", 234.976, 91.160],
    ["M9", 234.976, 129.160],
    ["M9", 234.976, 135.160],
    ["M9", 234.976, 141.160],
    ["M9", 234.976, 179.160],
    ["M9", 234.976, 185.160],
    ["M9", 234.976, 191.160],
    ["M9", 234.976, 229.160],
    ["M9", 234.976, 235.160],
    ["M9", 234.976, 241.160],
    ["M9", 234.976, 279.160],
    ["M9", 234.976, 285.160],
    ["M9", 234.976, 291.160],
    ["M9", 234.976, 329.160],
    ["M9", 234.976, 335.160],
    ["M9", 234.976, 341.160],
    ["M9", 234.976, 379.160],
    ["M9", 234.976, 385.160],
    ["M9", 234.976, 391.160],
    ["M9", 259.976, 16.160],
    ["M9", 259.976, 54.160],
    ["M9", 259.976, 60.160],
    ["M9", 259.976, 66.160],
    ["M9", 259.976, 104.160],
    ["M9", 259.976, 110.160],
    ["M9", 259.976, 116.160],
    ["M9", 259.976, 154.160],
    ["M9", 259.976, 160.160],
    ["M9", 259.976, 166.160],
    ["M9", 259.976, 204.160],
    ["M9", 259.976, 210.160],
    ["M9", 259.976, 216.160],
    ["M9", 259.976, 254.160],
    ["M9", 259.976, 260.160],
    ["M9", 259.976, 266.160],
    ["M9", 259.976, 304.160],
    ["M9", 259.976, 310.160],
    ["M9", 259.976, 316.160],
    ["M9", 259.976, 354.160],
    ["M9", 259.976, 360.160],
    ["M9", 259.976, 366.160],
    ["M9", 259.976, 404.160],
    ["M9", 259.976, 410.160],
    ["M9", 259.976, 416.160],
    ["M9", 284.976, 29.160],
    ["M9", 284.976, 35.160],
    ["M9", 284.976, 41.160],
    ["M9", 284.976, 79.160],
    ["M9", 284.976, 85.160],
    ["M9", 284.976, 91.160],
    ["M9", 284.976, 129.160],
    ["M9", 284.976, 135.160],
    ["M9", 284.976, 141.160],
    ["M9", 284.976, 179.160],
    ["M9", 284.976, 185.160],
    ["M9", 284.976, 191.160],
    ["M9", 284.976, 229.160],
    ["M9", 284.976, 235.160],
    ["M9", 284.976, 241.160],
    ["M9", 284.976, 279.160],
    ["M9", 284.976, 285.160],
    ["M9", 284.976, 291.160],
    ["M9", 284.976, 329.160],
    ["M9", 284.976, 335.160],
    ["M9", 284.976, 341.160],
    ["M9", 284.976, 379.160],
    ["M9", 284.976, 385.160],
    ["M9", 284.976, 391.160],
    ["M9", 309.976, 16.160],
    ["M9", 309.976, 54.160],
    ["M9", 309.976, 60.160],
    ["M9", 309.976, 66.160],
    ["M9", 309.976, 104.160],
    ["M9", 309.976, 110.160],
    ["M9", 309.976, 116.160],
    ["M9", 309.976, 154.160],
    ["M9", 309.976, 160.160],
    ["M9", 309.976, 166.160],
    ["M9", 309.976, 204.160],
    ["M9", 309.976, 210.160],
    ["M9", 309.976, 216.160],
    ["M9", 309.976, 254.160],
    ["M9", 309.976, 260.160],
    ["M9", 309.976, 266.160],
    ["M9", 309.976, 304.160],
    ["M9", 309.976, 310.160],
    ["M9", 309.976, 316.160],
    ["M9", 309.976, 354.160],
    ["M9", 309.976, 360.160],
    ["M9", 309.976, 366.160],
    ["M9", 309.976, 404.160],
    ["M9", 309.976, 410.160],
    ["M9", 309.976, 416.160],
    ["M9", 334.976, 29.160],
    ["M9", 334.976, 35.160],
    ["M9", 334.976, 41.160],
    ["M9", 334.976, 79.160],
    ["M9", 334.976, 85.160],
    ["M9", 334.976, 91.160],
    ["M9", 334.976, 129.160],
    ["M9", 334.976, 135.160],
    ["M9", 334.976, 141.160],
    ["M9", 334.976, 179.160],
    ["M9", 334.976, 185.160],
    ["M9", 334.976, 191.160],
    ["M9", 334.976, 229.160],
    ["M9", 334.976, 235.160],
    ["M9", 334.976, 241.160],
    ["M9", 334.976, 279.160],
    ["M9", 334.976, 285.160],
    ["M9", 334.976, 291.160],
    ["M9", 334.976, 329.160],
    ["M9", 334.976, 335.160],
    ["M9", 334.976, 341.160],
    ["M9", 334.976, 379.160],
    ["M9", 334.976, 385.160],
    ["M9", 334.976, 391.160]
]
sources.VDDA = [
    ["M9", 204.476, 229.160],
    ["M9", 204.476, 235.160],
    ["M9", 204.476, 241.160]
]
sources.VSSA = [
    ["M9", 209.076, 204.160],
    ["M9", 209.076, 210.160],
    ["M9", 209.076, 216.160]
]
