#----------------------------------------------------------------------
# brent_vde_power.toml  Bump feed points for static IR drop
#----------------------------------------------------------------------
# Written by flow/brent_vde/pdn_corridor.tcl in the floorplan stage.
[power]
sources.VDD = [
    ["M9", 5.864, 10.160],
    ["M9", 5.864, 16.160],
    ["M9", 5.864, 54.160],
    ["M9", 5.864, 60.160],
    ["M9", 5.864, 66.160],
    ["M9", 5.864, 104.160],
    ["M9", 5.864, 110.160],
    ["M9", 5.864, 116.160],
    ["M9", 5.864, 154.160],
    ["M9", 5.864, 160.160],
    ["M9", 5.864, 166.160],
    ["M9", 5.864, 204.160],
    ["M9", 5.864, 210.160],
    ["M9", 5.864, 216.160],
    ["M9", 5.864, 254.160],
    ["M9", 5.864, 260.160],
    ["M9", 5.864, 266.160],
    ["M9", 5.864, 304.160],
    ["M9", 5.864, 310.160],
    ["M9", 5.864, 316.160],
    ["M9", 5.864, 354.160],
    ["M9", 5.864, 360.160],
    ["M9", 5.864, 366.160],
    ["M9", 5.864, 404.160],
    ["M9", 5.864, 410.160],
    ["M9", 5.864, 416.160],
    ["M9", 30.864, 29.160],
    ["M9", 30.864, 35.160],
    ["M9", 30.864, 41.160],
    ["M9", 30.864, 79.160],
    ["M9", 30.864, 85.160],
    ["M9", 30.864, 91.160],
    ["M9", 30.864, 129.160],
    ["M9", 30.864, 135.160],
    ["M9", 30.864, 141.160],
    ["M9", 30.864, 179.160],
    ["M9", 30.864, 185.160],
    ["M9", 30.864, 191.160],
    ["M9", 30.864, 229.160],
    ["M9", 30.864, 235.160],
    ["M9", 30.864, 241.160],
    ["M9", 30.864, 279.160],
    ["M9", 30.864, 285.160],
    ["M9", 30.864, 291.160],
    ["M9", 30.864, 329.160],
    ["M9", 30.864, 335.160],
    ["M9", 30.864, 341.160],
    ["M9", 30.864, 379.160],
    ["M9", 30.864, 385.160],
    ["M9", 30.864, 391.160],
    ["M9", 55.864, 10.160],
    ["M9", 55.864, 16.160],
    ["M9", 55.864, 54.160],
    ["M9", 55.864, 60.160],
    ["M9", 55.864, 66.160],
    ["M9", 55.864, 104.160],
    ["M9", 55.864, 110.160],
    ["M9", 55.864, 116.160],
    ["M9", 55.864, 154.160],
    ["M9", 55.864, 160.160],
    ["M9", 55.864, 166.160],
    ["M9", 55.864, 204.160],
    ["M9", 55.864, 210.160],
    ["M9", 55.864, 216.160],
    ["M9", 55.864, 254.160],
    ["M9", 55.864, 260.160],
    ["M9", 55.864, 266.160],
    ["M9", 55.864, 304.160],
    ["M9", 55.864, 310.160],
    ["M9", 55.864, 316.160],
    ["M9", 55.864, 354.160],
    ["M9", 55.864, 360.160],
    ["M9", 55.864, 366.160],
    ["M9", 55.864, 404.160],
    ["M9", 55.864, 410.160],
    ["M9", 55.864, 416.160],
    ["M9", 80.864, 29.160],
    ["M9", 80.864, 35.160],
    ["M9", 80.864, 41.160],
    ["M9", 80.864, 79.160],
    ["M9", 80.864, 85.160],
    ["M9", 80.864, 91.160],
    ["M9", 80.864, 129.160],
    ["M9", 80.864, 135.160],
    ["M9", 80.864, 141.160],
    ["M9", 80.864, 179.160],
    ["M9", 80.864, 185.160],
    ["M9", 80.864, 191.160],
    ["M9", 80.864, 229.160],
    ["M9", 80.864, 235.160],
    ["M9", 80.864, 241.160],
    ["M9", 80.864, 279.160],
    ["M9", 80.864, 285.160],
    ["M9", 80.864, 291.160],
    ["M9", 80.864, 329.160],
    ["M9", 80.864, 335.160],
    ["M9", 80.864, 341.160],
    ["M9", 80.864, 379.160],
    ["M9", 80.864, 385.160],
    ["M9", 80.864, 391.160],
    ["M9", 105.864, 10.160],
    ["M9", 105.864, 16.160],
    ["M9", 105.864, 54.160],
    ["M9", 105.864, 60.160],
    ["M9", 105.864, 66.160],
    ["M9", 105.864, 104.160],
    ["M9", 105.864, 110.160],
    ["M9", 105.864, 116.160],
    ["M9", 105.864, 154.160],
    ["M9", 105.864, 160.160],
    ["M9", 105.864, 166.160],
    ["M9", 105.864, 204.160],
    ["M9", 105.864, 210.160],
    ["M9", 105.864, 216.160],
    ["M9", 105.864, 254.160],
    ["M9", 105.864, 260.160],
    ["M9", 105.864, 266.160],
    ["M9", 105.864, 304.160],
    ["M9", 105.864, 310.160],
    ["M9", 105.864, 316.160],
    ["M9", 105.864, 354.160],
    ["M9", 105.864, 360.160],
    ["M9", 105.864, 366.160],
    ["M9", 105.864, 404.160],
    ["M9", 105.864, 410.160],
    ["M9", 105.864, 416.160],
    ["M9", 130.864, 29.160],
    ["M9", 130.864, 35.160],
    ["M9", 130.864, 41.160],
    ["M9", 130.864, 79.160],
    ["M9", 130.864, 85.160],
    ["M9", 130.864, 91.160],
    ["M9", 130.864, 129.160],
    ["M9", 130.864, 135.160],
    ["M9", 130.864, 141.160],
    ["M9", 130.864, 179.160],
    ["M9", 130.864, 185.160],
    ["M9", 130.864, 191.160],
    ["M9", 130.864, 229.160],
    ["M9", 130.864, 235.160],
    ["M9", 130.864, 241.160],
    ["M9", 130.864, 279.160],
    ["M9", 130.864, 285.160],
    ["M9", 130.864, 291.160],
    ["M9", 130.864, 329.160],
    ["M9", 130.864, 335.160],
    ["M9", 130.864, 341.160],
    ["M9", 130.864, 379.160],
    ["M9", 130.864, 385.160],
    ["M9", 130.864, 391.160],
    ["M9", 155.864, 10.160],
    ["M9", 155.864, 16.160],
    ["M9", 155.864, 54.160],
    ["M9", 155.864, 60.160],
    ["M9", 155.864, 66.160],
    ["M9", 155.864, 104.160],
    ["M9", 155.864, 110.160],
    ["M9", 155.864, 116.160],
    ["M9", 155.864, 154.160],
    ["M9", 155.864, 160.160],
    ["M9", 155.864, 166.160],
    ["M9", 155.864, 204.160],
    ["M9", 155.864, 210.160],
    ["M9", 155.864, 216.160],
    ["M9", 155.864, 254.160],
    ["M9", 155.864, 260.160],
    ["M9", 155.864, 266.160],
    ["M9", 155.864, 304.160],
    ["M9", 155.864, 310.160],
    ["M9", 155.864, 316.160],
    ["M9", 155.864, 354.160],
    ["M9", 155.864, 360.160],
    ["M9", 155.864, 366.160],
    ["M9", 155.864, 404.160],
    ["M9", 155.864, 410.160],
    ["M9", 155.864, 416.160],
    ["M9", 180.864, 29.160],
    ["M9", 180.864, 35.160],
    ["M9", 180.864, 41.160],
    ["M9", 180.864, 79.160],
    ["M9", 180.864, 85.160],
    ["M9", 180.864, 91.160],
    ["M9", 180.864, 129.160],
    ["M9", 180.864, 135.160],
    ["M9", 180.864, 141.160],
    ["M9", 180.864, 179.160],
    ["M9", 180.864, 185.160],
    ["M9", 180.864, 191.160],
    ["M9", 180.864, 229.160],
    ["M9", 180.864, 235.160],
    ["M9", 180.864, 241.160],
    ["M9", 180.864, 279.160],
    ["M9", 180.864, 285.160],
    ["M9", 180.864, 291.160],
    ["M9", 180.864, 329.160],
    ["M9", 180.864, 335.160],
    ["M9", 180.864, 341.160],
    ["M9", 180.864, 379.160],
    ["M9", 180.864, 385.160],
    ["M9", 180.864, 391.160],
    ["M9", 205.864, 10.160],
    ["M9", 205.864, 16.160],
    ["M9", 205.864, 54.160],
    ["M9", 205.864, 60.160],
    ["M9", 205.864, 66.160],
    ["M9", 205.864, 104.160],
    ["M9", 205.864, 110.160],
    ["M9", 205.864, 116.160],
    ["M9", 205.864, 154.160],
    ["M9", 205.864, 160.160],
    ["M9", 205.864, 166.160],
    ["M9", 205.864, 260.160],
    ["M9", 205.864, 266.160],
    ["M9", 205.864, 304.160],
    ["M9", 205.864, 310.160],
    ["M9", 205.864, 316.160],
    ["M9", 205.864, 354.160],
    ["M9", 205.864, 360.160],
    ["M9", 205.864, 366.160],
    ["M9", 205.864, 404.160],
    ["M9", 205.864, 410.160],
    ["M9", 205.864, 416.160],
    ["M9", 230.864, 29.160],
    ["M9", 230.864, 35.160],
    ["M9", 230.864, 41.160],
    ["M9", 230.864, 79.160],
    ["M9", 230.864, 85.160],
    ["M9", 230.864, 91.160],
    ["M9", 230.864, 129.160],
    ["M9", 230.864, 135.160],
    ["M9", 230.864, 141.160],
    ["M9", 230.864, 179.160],
    ["M9", 230.864, 185.160],
    ["M9", 230.864, 191.160],
    ["M9", 230.864, 229.160],
    ["M9", 230.864, 235.160],
    ["M9", 230.864, 241.160],
    ["M9", 230.864, 279.160],
    ["M9", 230.864, 285.160],
    ["M9", 230.864, 291.160],
    ["M9", 230.864, 329.160],
    ["M9", 230.864, 335.160],
    ["M9", 230.864, 341.160],
    ["M9", 230.864, 379.160],
    ["M9", 230.864, 385.160],
    ["M9", 230.864, 391.160],
    ["M9", 255.864, 10.160],
    ["M9", 255.864, 16.160],
    ["M9", 255.864, 54.160],
    ["M9", 255.864, 60.160],
    ["M9", 255.864, 66.160],
    ["M9", 255.864, 104.160],
    ["M9", 255.864, 110.160],
    ["M9", 255.864, 116.160],
    ["M9", 255.864, 154.160],
    ["M9", 255.864, 160.160],
    ["M9", 255.864, 166.160],
    ["M9", 255.864, 204.160],
    ["M9", 255.864, 210.160],
    ["M9", 255.864, 216.160],
    ["M9", 255.864, 254.160],
    ["M9", 255.864, 260.160],
    ["M9", 255.864, 266.160],
    ["M9", 255.864, 304.160],
    ["M9", 255.864, 310.160],
    ["M9", 255.864, 316.160],
    ["M9", 255.864, 354.160],
    ["M9", 255.864, 360.160],
    ["M9", 255.864, 366.160],
    ["M9", 255.864, 404.160],
    ["M9", 255.864, 410.160],
    ["M9", 255.864, 416.160],
    ["M9", 280.864, 29.160],
    ["M9", 280.864, 35.160],
    ["M9", 280.864, 41.160],
    ["M9", 280.864, 79.160],
    ["M9", 280.864, 85.160],
    ["M9", 280.864, 91.160],
    ["M9", 280.864, 129.160],
    ["M9", 280.864, 135.160],
    ["M9", 280.864, 141.160],
    ["M9", 280.864, 179.160],
    ["M9", 280.864, 185.160],
    ["M9", 280.864, 191.160],
    ["M9", 280.864, 229.160],
    ["M9", 280.864, 235.160],
    ["M9", 280.864, 241.160],
    ["M9", 280.864, 279.160],
    ["M9", 280.864, 285.160],
    ["M9", 280.864, 291.160],
    ["M9", 280.864, 329.160],
    ["M9", 280.864, 335.160],
    ["M9", 280.864, 341.160],
    ["M9", 280.864, 379.160],
    ["M9", 280.864, 385.160],
    ["M9", 280.864, 391.160],
    ["M9", 305.864, 10.160],
    ["M9", 305.864, 16.160],
    ["M9", 305.864, 54.160],
    ["M9", 305.864, 60.160],
    ["M9", 305.864, 66.160],
    ["M9", 305.864, 104.160],
    ["M9", 305.864, 110.160],
    ["M9", 305.864, 116.160],
    ["M9", 305.864, 154.160],
    ["M9", 305.864, 160.160],
    ["M9", 305.864, 166.160],
    ["M9", 305.864, 204.160],
    ["M9", 305.864, 210.160],
    ["M9", 305.864, 216.160],
    ["M9", 305.864, 254.160],
    ["M9", 305.864, 260.160],
    ["M9", 305.864, 266.160],
    ["M9", 305.864, 304.160],
    ["M9", 305.864, 310.160],
    ["M9", 305.864, 316.160],
    ["M9", 305.864, 354.160],
    ["M9", 305.864, 360.160],
    ["M9", 305.864, 366.160],
    ["M9", 305.864, 404.160],
    ["M9", 305.864, 410.160],
    ["M9", 305.864, 416.160],
    ["M9", 330.864, 29.160],
    ["M9", 330.864, 35.160],
    ["M9", 330.864, 41.160],
    ["M9", 330.864, 79.160],
    ["M9", 330.864, 85.160],
    ["M9", 330.864, 91.160],
    ["M9", 330.864, 129.160],
    ["M9", 330.864, 135.160],
    ["M9", 330.864, 141.160],
    ["M9", 330.864, 179.160],
    ["M9", 330.864, 185.160],
    ["M9", 330.864, 191.160],
    ["M9", 330.864, 229.160],
    ["M9", 330.864, 235.160],
    ["M9", 330.864, 241.160],
    ["M9", 330.864, 279.160],
    ["M9", 330.864, 285.160],
    ["M9", 330.864, 291.160],
    ["M9", 330.864, 329.160],
    ["M9", 330.864, 335.160],
    ["M9", 330.864, 341.160],
    ["M9", 330.864, 379.160],
    ["M9", 330.864, 385.160],
    ["M9", 330.864, 391.160]
]
sources.VSS = [
    ["M9", 13.864, 29.160],
    ["M9", 13.864, 35.160],
    ["M9", 13.864, 41.160],
    ["M9", 13.864, 79.160],
    ["M9", 13.864, 85.160],
    ["M9", 13.864, 91.160],
    ["M9", 13.864, 129.160],
    ["M9", 13.864, 135.160],
    ["M9", 13.864, 141.160],
    ["M9", 13.864, 179.160],
    ["M9", 13.864, 185.160],
    ["M9", 13.864, 191.160],
    ["M9", 13.864, 229.160],
    ["M9", 13.864, 235.160],
    ["M9", 13.864, 241.160],
    ["M9", 13.864, 279.160],
    ["M9", 13.864, 285.160],
    ["M9", 13.864, 291.160],
    ["M9", 13.864, 329.160],
    ["M9", 13.864, 335.160],
    ["M9", 13.864, 341.160],
    ["M9", 13.864, 379.160],
    ["M9", 13.864, 385.160],
    ["M9", 13.864, 391.160],
    ["M9", 38.864, 16.160],
    ["M9", 38.864, 54.160],
    ["M9", 38.864, 60.160],
    ["M9", 38.864, 66.160],
    ["M9", 38.864, 104.160],
    ["M9", 38.864, 110.160],
    ["M9", 38.864, 116.160],
    ["M9", 38.864, 154.160],
    ["M9", 38.864, 160.160],
    ["M9", 38.864, 166.160],
    ["M9", 38.864, 204.160],
    ["M9", 38.864, 210.160],
    ["M9", 38.864, 216.160],
    ["M9", 38.864, 254.160],
    ["M9", 38.864, 260.160],
    ["M9", 38.864, 266.160],
    ["M9", 38.864, 304.160],
    ["M9", 38.864, 310.160],
    ["M9", 38.864, 316.160],
    ["M9", 38.864, 354.160],
    ["M9", 38.864, 360.160],
    ["M9", 38.864, 366.160],
    ["M9", 38.864, 404.160],
    ["M9", 38.864, 410.160],
    ["M9", 38.864, 416.160],
    ["M9", 63.864, 29.160],
    ["M9", 63.864, 35.160],
    ["M9", 63.864, 41.160],
    ["M9", 63.864, 79.160],
    ["M9", 63.864, 85.160],
    ["M9", 63.864, 91.160],
    ["M9", 63.864, 129.160],
    ["M9", 63.864, 135.160],
    ["M9", 63.864, 141.160],
    ["M9", 63.864, 179.160],
    ["M9", 63.864, 185.160],
    ["M9", 63.864, 191.160],
    ["M9", 63.864, 229.160],
    ["M9", 63.864, 235.160],
    ["M9", 63.864, 241.160],
    ["M9", 63.864, 279.160],
    ["M9", 63.864, 285.160],
    ["M9", 63.864, 291.160],
    ["M9", 63.864, 329.160],
    ["M9", 63.864, 335.160],
    ["M9", 63.864, 341.160],
    ["M9", 63.864, 379.160],
    ["M9", 63.864, 385.160],
    ["M9", 63.864, 391.160],
    ["M9", 88.864, 16.160],
    ["M9", 88.864, 54.160],
    ["M9", 88.864, 60.160],
    ["M9", 88.864, 66.160],
    ["M9", 88.864, 104.160],
    ["M9", 88.864, 110.160],
    ["M9", 88.864, 116.160],
    ["M9", 88.864, 154.160],
    ["M9", 88.864, 160.160],
    ["M9", 88.864, 166.160],
    ["M9", 88.864, 204.160],
    ["M9", 88.864, 210.160],
    ["M9", 88.864, 216.160],
    ["M9", 88.864, 254.160],
    ["M9", 88.864, 260.160],
    ["M9", 88.864, 266.160],
    ["M9", 88.864, 304.160],
    ["M9", 88.864, 310.160],
    ["M9", 88.864, 316.160],
    ["M9", 88.864, 354.160],
    ["M9", 88.864, 360.160],
    ["M9", 88.864, 366.160],
    ["M9", 88.864, 404.160],
    ["M9", 88.864, 410.160],
    ["M9", 88.864, 416.160],
    ["M9", 113.864, 29.160],
    ["M9", 113.864, 35.160],
    ["M9", 113.864, 41.160],
    ["M9", 113.864, 79.160],
    ["M9", 113.864, 85.160],
    ["M9", 113.864, 91.160],
    ["M9", 113.864, 129.160],
    ["M9", 113.864, 135.160],
    ["M9", 113.864, 141.160],
    ["M9", 113.864, 179.160],
    ["M9", 113.864, 185.160],
    ["M9", 113.864, 191.160],
    ["M9", 113.864, 229.160],
    ["M9", 113.864, 235.160],
    ["M9", 113.864, 241.160],
    ["M9", 113.864, 279.160],
    ["M9", 113.864, 285.160],
    ["M9", 113.864, 291.160],
    ["M9", 113.864, 329.160],
    ["M9", 113.864, 335.160],
    ["M9", 113.864, 341.160],
    ["M9", 113.864, 379.160],
    ["M9", 113.864, 385.160],
    ["M9", 113.864, 391.160],
    ["M9", 138.864, 16.160],
    ["M9", 138.864, 54.160],
    ["M9", 138.864, 60.160],
    ["M9", 138.864, 66.160],
    ["M9", 138.864, 104.160],
    ["M9", 138.864, 110.160],
    ["M9", 138.864, 116.160],
    ["M9", 138.864, 154.160],
    ["M9", 138.864, 160.160],
    ["M9", 138.864, 166.160],
    ["M9", 138.864, 204.160],
    ["M9", 138.864, 210.160],
    ["M9", 138.864, 216.160],
    ["M9", 138.864, 254.160],
    ["M9", 138.864, 260.160],
    ["M9", 138.864, 266.160],
    ["M9", 138.864, 304.160],
    ["M9", 138.864, 310.160],
    ["M9", 138.864, 316.160],
    ["M9", 138.864, 354.160],
    ["M9", 138.864, 360.160],
    ["M9", 138.864, 366.160],
    ["M9", 138.864, 404.160],
    ["M9", 138.864, 410.160],
    ["M9", 138.864, 416.160],
    ["M9", 163.864, 29.160],
    ["M9", 163.864, 35.160],
    ["M9", 163.864, 41.160],
    ["M9", 163.864, 79.160],
    ["M9", 163.864, 85.160],
    ["M9", 163.864, 91.160],
    ["M9", 163.864, 129.160],
    ["M9", 163.864, 135.160],
    ["M9", 163.864, 141.160],
    ["M9", 163.864, 179.160],
    ["M9", 163.864, 185.160],
    ["M9", 163.864, 191.160],
    ["M9", 163.864, 229.160],
    ["M9", 163.864, 235.160],
    ["M9", 163.864, 241.160],
    ["M9", 163.864, 279.160],
    ["M9", 163.864, 285.160],
    ["M9", 163.864, 291.160],
    ["M9", 163.864, 329.160],
    ["M9", 163.864, 335.160],
    ["M9", 163.864, 341.160],
    ["M9", 163.864, 379.160],
    ["M9", 163.864, 385.160],
    ["M9", 163.864, 391.160],
    ["M9", 188.864, 16.160],
    ["M9", 188.864, 54.160],
    ["M9", 188.864, 60.160],
    ["M9", 188.864, 66.160],
    ["M9", 188.864, 104.160],
    ["M9", 188.864, 110.160],
    ["M9", 188.864, 116.160],
    ["M9", 188.864, 154.160],
    ["M9", 188.864, 160.160],
    ["M9", 188.864, 166.160],
    ["M9", 188.864, 204.160],
    ["M9", 188.864, 210.160],
    ["M9", 188.864, 216.160],
    ["M9", 188.864, 254.160],
    ["M9", 188.864, 260.160],
    ["M9", 188.864, 266.160],
    ["M9", 188.864, 304.160],
    ["M9", 188.864, 310.160],
    ["M9", 188.864, 316.160],
    ["M9", 188.864, 354.160],
    ["M9", 188.864, 360.160],
    ["M9", 188.864, 366.160],
    ["M9", 188.864, 404.160],
    ["M9", 188.864, 410.160],
    ["M9", 188.864, 416.160],
    ["M9", 213.864, 29.160],
    ["M9", 213.864, 35.160],
    ["M9", 213.864, 41.160],
    ["M9", 213.864, 79.160],
    ["M9", 213.864, 85.160],
    ["M9", 213.864, 91.160],
    ["M9", 213.864, 129.160],
    ["M9", 213.864, 135.160],
    ["M9", 213.864, 141.160],
    ["M9", 213.864, 179.160],
    ["M9", 213.864, 185.160],
    ["M9", 213.864, 279.160],
    ["M9", 213.864, 285.160],
    ["M9", 213.864, 291.160],
    ["M9", 213.864, 329.160],
    ["M9", 213.864, 335.160],
    ["M9", 213.864, 341.160],
    ["M9", 213.864, 379.160],
    ["M9", 213.864, 385.160],
    ["M9", 213.864, 391.160],
    ["M9", 238.864, 16.160],
    ["M9", 238.864, 54.160],
    ["M9", 238.864, 60.160],
    ["M9", 238.864, 66.160],
    ["M9", 238.864, 104.160],
    ["M9", 238.864, 110.160],
    ["M9", 238.864, 116.160],
    ["M9", 238.864, 154.160],
    ["M9", 238.864, 160.160],
    ["M9", 238.864, 166.160],
    ["M9", 238.864, 204.160],
    ["M9", 238.864, 210.160],
    ["M9", 238.864, 216.160],
    ["M9", 238.864, 254.160],
    ["M9", 238.864, 260.160],
    ["M9", 238.864, 266.160],
    ["M9", 238.864, 304.160],
    ["M9", 238.864, 310.160],
    ["M9", 238.864, 316.160],
    ["M9", 238.864, 354.160],
    ["M9", 238.864, 360.160],
    ["M9", 238.864, 366.160],
    ["M9", 238.864, 404.160],
    ["M9", 238.864, 410.160],
    ["M9", 238.864, 416.160],
    ["M9", 263.864, 29.160],
    ["M9", 263.864, 35.160],
    ["M9", 263.864, 41.160],
    ["M9", 263.864, 79.160],
    ["M9", 263.864, 85.160],
    ["M9", 263.864, 91.160],
    ["M9", 263.864, 129.160],
    ["M9", 263.864, 135.160],
    ["M9", 263.864, 141.160],
    ["M9", 263.864, 179.160],
    ["M9", 263.864, 185.160],
    ["M9", 263.864, 191.160],
    ["M9", 263.864, 229.160],
    ["M9", 263.864, 235.160],
    ["M9", 263.864, 241.160],
    ["M9", 263.864, 279.160],
    ["M9", 263.864, 285.160],
    ["M9", 263.864, 291.160],
    ["M9", 263.864, 329.160],
    ["M9", 263.864, 335.160],
    ["M9", 263.864, 341.160],
    ["M9", 263.864, 379.160],
    ["M9", 263.864, 385.160],
    ["M9", 263.864, 391.160],
    ["M9", 288.864, 16.160],
    ["M9", 288.864, 54.160],
    ["M9", 288.864, 60.160],
    ["M9", 288.864, 66.160],
    ["M9", 288.864, 104.160],
    ["M9", 288.864, 110.160],
    ["M9", 288.864, 116.160],
    ["M9", 288.864, 154.160],
    ["M9", 288.864, 160.160],
    ["M9", 288.864, 166.160],
    ["M9", 288.864, 204.160],
    ["M9", 288.864, 210.160],
    ["M9", 288.864, 216.160],
    ["M9", 288.864, 254.160],
    ["M9", 288.864, 260.160],
    ["M9", 288.864, 266.160],
    ["M9", 288.864, 304.160],
    ["M9", 288.864, 310.160],
    ["M9", 288.864, 316.160],
    ["M9", 288.864, 354.160],
    ["M9", 288.864, 360.160],
    ["M9", 288.864, 366.160],
    ["M9", 288.864, 404.160],
    ["M9", 288.864, 410.160],
    ["M9", 288.864, 416.160],
    ["M9", 313.864, 29.160],
    ["M9", 313.864, 35.160],
    ["M9", 313.864, 41.160],
    ["M9", 313.864, 79.160],
    ["M9", 313.864, 85.160],
    ["M9", 313.864, 91.160],
    ["M9", 313.864, 129.160],
    ["M9", 313.864, 135.160],
    ["M9", 313.864, 141.160],
    ["M9", 313.864, 179.160],
    ["M9", 313.864, 185.160],
    ["M9", 313.864, 191.160],
    ["M9", 313.864, 229.160],
    ["M9", 313.864, 235.160],
    ["M9", 313.864, 241.160],
    ["M9", 313.864, 279.160],
    ["M9", 313.864, 285.160],
    ["M9", 313.864, 291.160],
    ["M9", 313.864, 329.160],
    ["M9", 313.864, 335.160],
    ["M9", 313.864, 341.160],
    ["M9", 313.864, 379.160],
    ["M9", 313.864, 385.160],
    ["M9", 313.864, 391.160],
    ["M9", 338.864, 16.160],
    ["M9", 338.864, 54.160],
    ["M9", 338.864, 60.160],
    ["M9", 338.864, 66.160],
    ["M9", 338.864, 104.160],
    ["M9", 338.864, 110.160],
    ["M9", 338.864, 116.160],
    ["M9", 338.864, 154.160],
    ["M9", 338.864, 160.160],
    ["M9", 338.864, 166.160],
    ["M9", 338.864, 204.160],
    ["M9", 338.864, 210.160],
    ["M9", 338.864, 216.160],
    ["M9", 338.864, 254.160],
    ["M9", 338.864, 260.160],
    ["M9", 338.864, 266.160],
    ["M9", 338.864, 304.160],
    ["M9", 338.864, 310.160],
    ["M9", 338.864, 316.160],
    ["M9", 338.864, 354.160],
    ["M9", 338.864, 360.160],
    ["M9", 338.864, 366.160],
    ["M9", 338.864, 404.160],
    ["M9", 338.864, 410.160],
    ["M9", 338.864, 416.160]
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
