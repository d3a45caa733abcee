# Bumps of the chip grid, written by flow/chain_grid_ir.tcl (make chain_bumps)
[power]
sources.VDD = [
    ["M9", 9.760, 6.480], ["M9", 15.520, 6.480], ["M9", 21.280, 6.480],
    ["M9", 44.320, 6.480], ["M9", 50.080, 6.480], ["M9", 55.840, 6.480],
    ["M9", 78.880, 6.480], ["M9", 84.640, 6.480], ["M9", 90.400, 6.480],
    ["M9", 113.440, 6.480], ["M9", 119.200, 6.480], ["M9", 124.960, 6.480],
    ["M9", 148.000, 6.480], ["M9", 153.760, 6.480], ["M9", 159.520, 6.480],
    ["M9", 182.560, 6.480], ["M9", 188.320, 6.480], ["M9", 194.080, 6.480],
    ["M9", 217.120, 6.480], ["M9", 222.880, 6.480], ["M9", 228.640, 6.480],
    ["M9", 251.680, 6.480], ["M9", 257.440, 6.480], ["M9", 263.200, 6.480],
    ["M9", 286.240, 6.480], ["M9", 292.000, 6.480], ["M9", 297.760, 6.480],
    ["M9", 320.800, 6.480], ["M9", 326.560, 6.480], ["M9", 332.320, 6.480],
    ["M9", 355.360, 6.480], ["M9", 361.120, 6.480], ["M9", 366.880, 6.480],
    ["M9", 389.920, 6.480], ["M9", 395.680, 6.480], ["M9", 401.440, 6.480],
    ["M9", 424.480, 6.480], ["M9", 430.240, 6.480], ["M9", 436.000, 6.480],
    ["M9", 9.760, 41.040], ["M9", 15.520, 41.040], ["M9", 21.280, 41.040],
    ["M9", 44.320, 41.040], ["M9", 50.080, 41.040], ["M9", 55.840, 41.040],
    ["M9", 78.880, 41.040], ["M9", 84.640, 41.040], ["M9", 90.400, 41.040],
    ["M9", 113.440, 41.040], ["M9", 119.200, 41.040], ["M9", 124.960, 41.040],
    ["M9", 148.000, 41.040], ["M9", 153.760, 41.040], ["M9", 159.520, 41.040],
    ["M9", 182.560, 41.040], ["M9", 188.320, 41.040], ["M9", 194.080, 41.040],
    ["M9", 217.120, 41.040], ["M9", 222.880, 41.040], ["M9", 228.640, 41.040],
    ["M9", 251.680, 41.040], ["M9", 257.440, 41.040], ["M9", 263.200, 41.040],
    ["M9", 286.240, 41.040], ["M9", 292.000, 41.040], ["M9", 297.760, 41.040],
    ["M9", 320.800, 41.040], ["M9", 326.560, 41.040], ["M9", 332.320, 41.040],
    ["M9", 355.360, 41.040], ["M9", 361.120, 41.040], ["M9", 366.880, 41.040],
    ["M9", 389.920, 41.040], ["M9", 395.680, 41.040], ["M9", 401.440, 41.040],
    ["M9", 424.480, 41.040], ["M9", 430.240, 41.040], ["M9", 436.000, 41.040],
    ["M9", 9.760, 75.600], ["M9", 15.520, 75.600], ["M9", 21.280, 75.600],
    ["M9", 44.320, 75.600], ["M9", 50.080, 75.600], ["M9", 55.840, 75.600],
    ["M9", 78.880, 75.600], ["M9", 84.640, 75.600], ["M9", 90.400, 75.600],
    ["M9", 113.440, 75.600], ["M9", 119.200, 75.600], ["M9", 124.960, 75.600],
    ["M9", 148.000, 75.600], ["M9", 153.760, 75.600], ["M9", 159.520, 75.600],
    ["M9", 182.560, 75.600], ["M9", 188.320, 75.600], ["M9", 194.080, 75.600],
    ["M9", 217.120, 75.600], ["M9", 222.880, 75.600], ["M9", 228.640, 75.600],
    ["M9", 251.680, 75.600], ["M9", 257.440, 75.600], ["M9", 263.200, 75.600],
    ["M9", 286.240, 75.600], ["M9", 292.000, 75.600], ["M9", 297.760, 75.600],
    ["M9", 320.800, 75.600], ["M9", 326.560, 75.600], ["M9", 332.320, 75.600],
    ["M9", 355.360, 75.600], ["M9", 361.120, 75.600], ["M9", 366.880, 75.600],
    ["M9", 389.920, 75.600], ["M9", 395.680, 75.600], ["M9", 401.440, 75.600],
    ["M9", 424.480, 75.600], ["M9", 430.240, 75.600], ["M9", 436.000, 75.600],
    ["M9", 9.760, 110.160], ["M9", 15.520, 110.160], ["M9", 21.280, 110.160],
    ["M9", 44.320, 110.160], ["M9", 50.080, 110.160], ["M9", 55.840, 110.160],
    ["M9", 78.880, 110.160], ["M9", 84.640, 110.160], ["M9", 90.400, 110.160],
    ["M9", 113.440, 110.160], ["M9", 119.200, 110.160], ["M9", 124.960, 110.160],
    ["M9", 148.000, 110.160], ["M9", 153.760, 110.160], ["M9", 159.520, 110.160],
    ["M9", 182.560, 110.160], ["M9", 188.320, 110.160], ["M9", 194.080, 110.160],
    ["M9", 217.120, 110.160], ["M9", 222.880, 110.160], ["M9", 228.640, 110.160],
    ["M9", 251.680, 110.160], ["M9", 257.440, 110.160], ["M9", 263.200, 110.160],
    ["M9", 286.240, 110.160], ["M9", 292.000, 110.160], ["M9", 297.760, 110.160],
    ["M9", 320.800, 110.160], ["M9", 326.560, 110.160], ["M9", 332.320, 110.160],
    ["M9", 355.360, 110.160], ["M9", 361.120, 110.160], ["M9", 366.880, 110.160],
    ["M9", 389.920, 110.160], ["M9", 395.680, 110.160], ["M9", 401.440, 110.160],
    ["M9", 424.480, 110.160], ["M9", 430.240, 110.160], ["M9", 436.000, 110.160],
    ["M9", 9.760, 144.720], ["M9", 15.520, 144.720], ["M9", 21.280, 144.720],
    ["M9", 44.320, 144.720], ["M9", 50.080, 144.720], ["M9", 55.840, 144.720],
    ["M9", 78.880, 144.720], ["M9", 84.640, 144.720], ["M9", 90.400, 144.720],
    ["M9", 113.440, 144.720], ["M9", 119.200, 144.720], ["M9", 124.960, 144.720],
    ["M9", 148.000, 144.720], ["M9", 153.760, 144.720], ["M9", 159.520, 144.720],
    ["M9", 182.560, 144.720], ["M9", 188.320, 144.720], ["M9", 194.080, 144.720],
    ["M9", 217.120, 144.720], ["M9", 222.880, 144.720], ["M9", 228.640, 144.720],
    ["M9", 251.680, 144.720], ["M9", 257.440, 144.720], ["M9", 263.200, 144.720],
    ["M9", 286.240, 144.720], ["M9", 292.000, 144.720], ["M9", 297.760, 144.720],
    ["M9", 320.800, 144.720], ["M9", 326.560, 144.720], ["M9", 332.320, 144.720],
    ["M9", 355.360, 144.720], ["M9", 361.120, 144.720], ["M9", 366.880, 144.720],
    ["M9", 389.920, 144.720], ["M9", 395.680, 144.720], ["M9", 401.440, 144.720],
    ["M9", 424.480, 144.720], ["M9", 430.240, 144.720], ["M9", 436.000, 144.720],
]
sources.VSS = [
    ["M9", 1.120, 23.760], ["M9", 6.880, 23.760],
    ["M9", 29.920, 23.760], ["M9", 35.680, 23.760], ["M9", 41.440, 23.760],
    ["M9", 64.480, 23.760], ["M9", 70.240, 23.760], ["M9", 76.000, 23.760],
    ["M9", 99.040, 23.760], ["M9", 104.800, 23.760], ["M9", 110.560, 23.760],
    ["M9", 133.600, 23.760], ["M9", 139.360, 23.760], ["M9", 145.120, 23.760],
    ["M9", 168.160, 23.760], ["M9", 173.920, 23.760], ["M9", 179.680, 23.760],
    ["M9", 202.720, 23.760], ["M9", 208.480, 23.760], ["M9", 214.240, 23.760],
    ["M9", 237.280, 23.760], ["M9", 243.040, 23.760], ["M9", 248.800, 23.760],
    ["M9", 271.840, 23.760], ["M9", 277.600, 23.760], ["M9", 283.360, 23.760],
    ["M9", 306.400, 23.760], ["M9", 312.160, 23.760], ["M9", 317.920, 23.760],
    ["M9", 340.960, 23.760], ["M9", 346.720, 23.760], ["M9", 352.480, 23.760],
    ["M9", 375.520, 23.760], ["M9", 381.280, 23.760], ["M9", 387.040, 23.760],
    ["M9", 410.080, 23.760], ["M9", 415.840, 23.760], ["M9", 421.600, 23.760],
    ["M9", 444.640, 23.760],
    ["M9", 1.120, 58.320], ["M9", 6.880, 58.320],
    ["M9", 29.920, 58.320], ["M9", 35.680, 58.320], ["M9", 41.440, 58.320],
    ["M9", 64.480, 58.320], ["M9", 70.240, 58.320], ["M9", 76.000, 58.320],
    ["M9", 99.040, 58.320], ["M9", 104.800, 58.320], ["M9", 110.560, 58.320],
    ["M9", 133.600, 58.320], ["M9", 139.360, 58.320], ["M9", 145.120, 58.320],
    ["M9", 168.160, 58.320], ["M9", 173.920, 58.320], ["M9", 179.680, 58.320],
    ["M9", 202.720, 58.320], ["M9", 208.480, 58.320], ["M9", 214.240, 58.320],
    ["M9", 237.280, 58.320], ["M9", 243.040, 58.320], ["M9", 248.800, 58.320],
    ["M9", 271.840, 58.320], ["M9", 277.600, 58.320], ["M9", 283.360, 58.320],
    ["M9", 306.400, 58.320], ["M9", 312.160, 58.320], ["M9", 317.920, 58.320],
    ["M9", 340.960, 58.320], ["M9", 346.720, 58.320], ["M9", 352.480, 58.320],
    ["M9", 375.520, 58.320], ["M9", 381.280, 58.320], ["M9", 387.040, 58.320],
    ["M9", 410.080, 58.320], ["M9", 415.840, 58.320], ["M9", 421.600, 58.320],
    ["M9", 444.640, 58.320],
    ["M9", 1.120, 92.880], ["M9", 6.880, 92.880],
    ["M9", 29.920, 92.880], ["M9", 35.680, 92.880], ["M9", 41.440, 92.880],
    ["M9", 64.480, 92.880], ["M9", 70.240, 92.880], ["M9", 76.000, 92.880],
    ["M9", 99.040, 92.880], ["M9", 104.800, 92.880], ["M9", 110.560, 92.880],
    ["M9", 133.600, 92.880], ["M9", 139.360, 92.880], ["M9", 145.120, 92.880],
    ["M9", 168.160, 92.880], ["M9", 173.920, 92.880], ["M9", 179.680, 92.880],
    ["M9", 202.720, 92.880], ["M9", 208.480, 92.880], ["M9", 214.240, 92.880],
    ["M9", 237.280, 92.880], ["M9", 243.040, 92.880], ["M9", 248.800, 92.880],
    ["M9", 271.840, 92.880], ["M9", 277.600, 92.880], ["M9", 283.360, 92.880],
    ["M9", 306.400, 92.880], ["M9", 312.160, 92.880], ["M9", 317.920, 92.880],
    ["M9", 340.960, 92.880], ["M9", 346.720, 92.880], ["M9", 352.480, 92.880],
    ["M9", 375.520, 92.880], ["M9", 381.280, 92.880], ["M9", 387.040, 92.880],
    ["M9", 410.080, 92.880], ["M9", 415.840, 92.880], ["M9", 421.600, 92.880],
    ["M9", 444.640, 92.880],
    ["M9", 1.120, 127.440], ["M9", 6.880, 127.440],
    ["M9", 29.920, 127.440], ["M9", 35.680, 127.440], ["M9", 41.440, 127.440],
    ["M9", 64.480, 127.440], ["M9", 70.240, 127.440], ["M9", 76.000, 127.440],
    ["M9", 99.040, 127.440], ["M9", 104.800, 127.440], ["M9", 110.560, 127.440],
    ["M9", 133.600, 127.440], ["M9", 139.360, 127.440], ["M9", 145.120, 127.440],
    ["M9", 168.160, 127.440], ["M9", 173.920, 127.440], ["M9", 179.680, 127.440],
    ["M9", 202.720, 127.440], ["M9", 208.480, 127.440], ["M9", 214.240, 127.440],
    ["M9", 237.280, 127.440], ["M9", 243.040, 127.440], ["M9", 248.800, 127.440],
    ["M9", 271.840, 127.440], ["M9", 277.600, 127.440], ["M9", 283.360, 127.440],
    ["M9", 306.400, 127.440], ["M9", 312.160, 127.440], ["M9", 317.920, 127.440],
    ["M9", 340.960, 127.440], ["M9", 346.720, 127.440], ["M9", 352.480, 127.440],
    ["M9", 375.520, 127.440], ["M9", 381.280, 127.440], ["M9", 387.040, 127.440],
    ["M9", 410.080, 127.440], ["M9", 415.840, 127.440], ["M9", 421.600, 127.440],
    ["M9", 444.640, 127.440],
]
