# written by flow/feed_points.py from the top's power grid: bump feed points
# on M9, a 50 um grid with the rails alternating, each 16 um pad fed
# on the straps beneath it every 4 um
[power]
sources.VDD = [["M9", 42.56, 29.6], ["M9", 42.56, 33.6], ["M9", 42.56, 37.6], ["M9", 42.56, 41.6], ["M9", 36.96, 29.6], ["M9", 36.96, 33.6], ["M9", 36.96, 37.6], ["M9", 36.96, 41.6], ["M9", 31.36, 29.6], ["M9", 31.36, 33.6], ["M9", 31.36, 37.6], ["M9", 31.36, 41.6], ["M9", 143.36, 29.6], ["M9", 143.36, 33.6], ["M9", 143.36, 37.6], ["M9", 143.36, 41.6], ["M9", 137.76, 29.6], ["M9", 137.76, 33.6], ["M9", 137.76, 37.6], ["M9", 137.76, 41.6], ["M9", 132.16, 29.6], ["M9", 132.16, 33.6], ["M9", 132.16, 37.6], ["M9", 132.16, 41.6], ["M9", 244.16, 29.6], ["M9", 244.16, 33.6], ["M9", 244.16, 37.6], ["M9", 244.16, 41.6], ["M9", 238.56, 29.6], ["M9", 238.56, 33.6], ["M9", 238.56, 37.6], ["M9", 238.56, 41.6], ["M9", 232.96, 29.6], ["M9", 232.96, 33.6], ["M9", 232.96, 37.6], ["M9", 232.96, 41.6], ["M9", 344.96, 29.6], ["M9", 344.96, 33.6], ["M9", 344.96, 37.6], ["M9", 344.96, 41.6], ["M9", 339.36, 29.6], ["M9", 339.36, 33.6], ["M9", 339.36, 37.6], ["M9", 339.36, 41.6], ["M9", 333.76, 29.6], ["M9", 333.76, 33.6], ["M9", 333.76, 37.6], ["M9", 333.76, 41.6], ["M9", 92.96, 79.6], ["M9", 92.96, 83.6], ["M9", 92.96, 87.6], ["M9", 92.96, 91.6], ["M9", 87.36, 79.6], ["M9", 87.36, 83.6], ["M9", 87.36, 87.6], ["M9", 87.36, 91.6], ["M9", 81.76, 79.6], ["M9", 81.76, 83.6], ["M9", 81.76, 87.6], ["M9", 81.76, 91.6], ["M9", 193.76, 79.6], ["M9", 193.76, 83.6], ["M9", 193.76, 87.6], ["M9", 193.76, 91.6], ["M9", 188.16, 79.6], ["M9", 188.16, 83.6], ["M9", 188.16, 87.6], ["M9", 188.16, 91.6], ["M9", 182.56, 79.6], ["M9", 182.56, 83.6], ["M9", 182.56, 87.6], ["M9", 182.56, 91.6], ["M9", 294.56, 79.6], ["M9", 294.56, 83.6], ["M9", 294.56, 87.6], ["M9", 294.56, 91.6], ["M9", 288.96, 79.6], ["M9", 288.96, 83.6], ["M9", 288.96, 87.6], ["M9", 288.96, 91.6], ["M9", 283.36, 79.6], ["M9", 283.36, 83.6], ["M9", 283.36, 87.6], ["M9", 283.36, 91.6], ["M9", 395.36, 79.6], ["M9", 395.36, 83.6], ["M9", 395.36, 87.6], ["M9", 395.36, 91.6], ["M9", 389.76, 79.6], ["M9", 389.76, 83.6], ["M9", 389.76, 87.6], ["M9", 389.76, 91.6], ["M9", 384.16, 79.6], ["M9", 384.16, 83.6], ["M9", 384.16, 87.6], ["M9", 384.16, 91.6], ["M9", 42.56, 129.6], ["M9", 42.56, 133.6], ["M9", 42.56, 137.6], ["M9", 42.56, 141.6], ["M9", 36.96, 129.6], ["M9", 36.96, 133.6], ["M9", 36.96, 137.6], ["M9", 36.96, 141.6], ["M9", 31.36, 129.6], ["M9", 31.36, 133.6], ["M9", 31.36, 137.6], ["M9", 31.36, 141.6], ["M9", 143.36, 129.6], ["M9", 143.36, 133.6], ["M9", 143.36, 137.6], ["M9", 143.36, 141.6], ["M9", 137.76, 129.6], ["M9", 137.76, 133.6], ["M9", 137.76, 137.6], ["M9", 137.76, 141.6], ["M9", 132.16, 129.6], ["M9", 132.16, 133.6], ["M9", 132.16, 137.6], ["M9", 132.16, 141.6], ["M9", 244.16, 129.6], ["M9", 244.16, 133.6], ["M9", 244.16, 137.6], ["M9", 244.16, 141.6], ["M9", 238.56, 129.6], ["M9", 238.56, 133.6], ["M9", 238.56, 137.6], ["M9", 238.56, 141.6], ["M9", 232.96, 129.6], ["M9", 232.96, 133.6], ["M9", 232.96, 137.6], ["M9", 232.96, 141.6], ["M9", 344.96, 129.6], ["M9", 344.96, 133.6], ["M9", 344.96, 137.6], ["M9", 344.96, 141.6], ["M9", 339.36, 129.6], ["M9", 339.36, 133.6], ["M9", 339.36, 137.6], ["M9", 339.36, 141.6], ["M9", 333.76, 129.6], ["M9", 333.76, 133.6], ["M9", 333.76, 137.6], ["M9", 333.76, 141.6], ["M9", 92.96, 179.6], ["M9", 92.96, 183.6], ["M9", 92.96, 187.6], ["M9", 92.96, 191.6], ["M9", 87.36, 179.6], ["M9", 87.36, 183.6], ["M9", 87.36, 187.6], ["M9", 87.36, 191.6], ["M9", 81.76, 179.6], ["M9", 81.76, 183.6], ["M9", 81.76, 187.6], ["M9", 81.76, 191.6], ["M9", 193.76, 179.6], ["M9", 193.76, 183.6], ["M9", 193.76, 187.6], ["M9", 193.76, 191.6], ["M9", 188.16, 179.6], ["M9", 188.16, 183.6], ["M9", 188.16, 187.6], ["M9", 188.16, 191.6], ["M9", 182.56, 179.6], ["M9", 182.56, 183.6], ["M9", 182.56, 187.6], ["M9", 182.56, 191.6], ["M9", 294.56, 179.6], ["M9", 294.56, 183.6], ["M9", 294.56, 187.6], ["M9", 294.56, 191.6], ["M9", 288.96, 179.6], ["M9", 288.96, 183.6], ["M9", 288.96, 187.6], ["M9", 288.96, 191.6], ["M9", 283.36, 179.6], ["M9", 283.36, 183.6], ["M9", 283.36, 187.6], ["M9", 283.36, 191.6], ["M9", 395.36, 179.6], ["M9", 395.36, 183.6], ["M9", 395.36, 187.6], ["M9", 395.36, 191.6], ["M9", 389.76, 179.6], ["M9", 389.76, 183.6], ["M9", 389.76, 187.6], ["M9", 389.76, 191.6], ["M9", 384.16, 179.6], ["M9", 384.16, 183.6], ["M9", 384.16, 187.6], ["M9", 384.16, 191.6], ["M9", 42.56, 229.6], ["M9", 42.56, 233.6], ["M9", 42.56, 237.6], ["M9", 42.56, 241.6], ["M9", 36.96, 229.6], ["M9", 36.96, 233.6], ["M9", 36.96, 237.6], ["M9", 36.96, 241.6], ["M9", 31.36, 229.6], ["M9", 31.36, 233.6], ["M9", 31.36, 237.6], ["M9", 31.36, 241.6], ["M9", 143.36, 229.6], ["M9", 143.36, 233.6], ["M9", 143.36, 237.6], ["M9", 143.36, 241.6], ["M9", 137.76, 229.6], ["M9", 137.76, 233.6], ["M9", 137.76, 237.6], ["M9", 137.76, 241.6], ["M9", 132.16, 229.6], ["M9", 132.16, 233.6], ["M9", 132.16, 237.6], ["M9", 132.16, 241.6], ["M9", 244.16, 229.6], ["M9", 244.16, 233.6], ["M9", 244.16, 237.6], ["M9", 244.16, 241.6], ["M9", 238.56, 229.6], ["M9", 238.56, 233.6], ["M9", 238.56, 237.6], ["M9", 238.56, 241.6], ["M9", 232.96, 229.6], ["M9", 232.96, 233.6], ["M9", 232.96, 237.6], ["M9", 232.96, 241.6], ["M9", 344.96, 229.6], ["M9", 344.96, 233.6], ["M9", 344.96, 237.6], ["M9", 344.96, 241.6], ["M9", 339.36, 229.6], ["M9", 339.36, 233.6], ["M9", 339.36, 237.6], ["M9", 339.36, 241.6], ["M9", 333.76, 229.6], ["M9", 333.76, 233.6], ["M9", 333.76, 237.6], ["M9", 333.76, 241.6], ["M9", 92.96, 279.6], ["M9", 92.96, 283.6], ["M9", 92.96, 287.6], ["M9", 92.96, 291.6], ["M9", 87.36, 279.6], ["M9", 87.36, 283.6], ["M9", 87.36, 287.6], ["M9", 87.36, 291.6], ["M9", 81.76, 279.6], ["M9", 81.76, 283.6], ["M9", 81.76, 287.6], ["M9", 81.76, 291.6], ["M9", 193.76, 279.6], ["M9", 193.76, 283.6], ["M9", 193.76, 287.6], ["M9", 193.76, 291.6], ["M9", 188.16, 279.6], ["M9", 188.16, 283.6], ["M9", 188.16, 287.6], ["M9", 188.16, 291.6], ["M9", 182.56, 279.6], ["M9", 182.56, 283.6], ["M9", 182.56, 287.6], ["M9", 182.56, 291.6], ["M9", 294.56, 279.6], ["M9", 294.56, 283.6], ["M9", 294.56, 287.6], ["M9", 294.56, 291.6], ["M9", 288.96, 279.6], ["M9", 288.96, 283.6], ["M9", 288.96, 287.6], ["M9", 288.96, 291.6], ["M9", 283.36, 279.6], ["M9", 283.36, 283.6], ["M9", 283.36, 287.6], ["M9", 283.36, 291.6], ["M9", 395.36, 279.6], ["M9", 395.36, 283.6], ["M9", 395.36, 287.6], ["M9", 395.36, 291.6], ["M9", 389.76, 279.6], ["M9", 389.76, 283.6], ["M9", 389.76, 287.6], ["M9", 389.76, 291.6], ["M9", 384.16, 279.6], ["M9", 384.16, 283.6], ["M9", 384.16, 287.6], ["M9", 384.16, 291.6], ["M9", 42.56, 329.6], ["M9", 42.56, 333.6], ["M9", 42.56, 337.6], ["M9", 42.56, 341.6], ["M9", 36.96, 329.6], ["M9", 36.96, 333.6], ["M9", 36.96, 337.6], ["M9", 36.96, 341.6], ["M9", 31.36, 329.6], ["M9", 31.36, 333.6], ["M9", 31.36, 337.6], ["M9", 31.36, 341.6], ["M9", 143.36, 329.6], ["M9", 143.36, 333.6], ["M9", 143.36, 337.6], ["M9", 143.36, 341.6], ["M9", 137.76, 329.6], ["M9", 137.76, 333.6], ["M9", 137.76, 337.6], ["M9", 137.76, 341.6], ["M9", 132.16, 329.6], ["M9", 132.16, 333.6], ["M9", 132.16, 337.6], ["M9", 132.16, 341.6], ["M9", 244.16, 329.6], ["M9", 244.16, 333.6], ["M9", 244.16, 337.6], ["M9", 244.16, 341.6], ["M9", 238.56, 329.6], ["M9", 238.56, 333.6], ["M9", 238.56, 337.6], ["M9", 238.56, 341.6], ["M9", 232.96, 329.6], ["M9", 232.96, 333.6], ["M9", 232.96, 337.6], ["M9", 232.96, 341.6], ["M9", 344.96, 329.6], ["M9", 344.96, 333.6], ["M9", 344.96, 337.6], ["M9", 344.96, 341.6], ["M9", 339.36, 329.6], ["M9", 339.36, 333.6], ["M9", 339.36, 337.6], ["M9", 339.36, 341.6], ["M9", 333.76, 329.6], ["M9", 333.76, 333.6], ["M9", 333.76, 337.6], ["M9", 333.76, 341.6], ["M9", 92.96, 379.6], ["M9", 92.96, 383.6], ["M9", 92.96, 387.6], ["M9", 92.96, 391.6], ["M9", 87.36, 379.6], ["M9", 87.36, 383.6], ["M9", 87.36, 387.6], ["M9", 87.36, 391.6], ["M9", 81.76, 379.6], ["M9", 81.76, 383.6], ["M9", 81.76, 387.6], ["M9", 81.76, 391.6], ["M9", 193.76, 379.6], ["M9", 193.76, 383.6], ["M9", 193.76, 387.6], ["M9", 193.76, 391.6], ["M9", 188.16, 379.6], ["M9", 188.16, 383.6], ["M9", 188.16, 387.6], ["M9", 188.16, 391.6], ["M9", 182.56, 379.6], ["M9", 182.56, 383.6], ["M9", 182.56, 387.6], ["M9", 182.56, 391.6], ["M9", 294.56, 379.6], ["M9", 294.56, 383.6], ["M9", 294.56, 387.6], ["M9", 294.56, 391.6], ["M9", 288.96, 379.6], ["M9", 288.96, 383.6], ["M9", 288.96, 387.6], ["M9", 288.96, 391.6], ["M9", 283.36, 379.6], ["M9", 283.36, 383.6], ["M9", 283.36, 387.6], ["M9", 283.36, 391.6], ["M9", 395.36, 379.6], ["M9", 395.36, 383.6], ["M9", 395.36, 387.6], ["M9", 395.36, 391.6], ["M9", 389.76, 379.6], ["M9", 389.76, 383.6], ["M9", 389.76, 387.6], ["M9", 389.76, 391.6], ["M9", 384.16, 379.6], ["M9", 384.16, 383.6], ["M9", 384.16, 387.6], ["M9", 384.16, 391.6]]
sources.VSS = [["M9", 95.76, 29.6], ["M9", 95.76, 33.6], ["M9", 95.76, 37.6], ["M9", 95.76, 41.6], ["M9", 90.16, 29.6], ["M9", 90.16, 33.6], ["M9", 90.16, 37.6], ["M9", 90.16, 41.6], ["M9", 84.56, 29.6], ["M9", 84.56, 33.6], ["M9", 84.56, 37.6], ["M9", 84.56, 41.6], ["M9", 196.56, 29.6], ["M9", 196.56, 33.6], ["M9", 196.56, 37.6], ["M9", 196.56, 41.6], ["M9", 190.96, 29.6], ["M9", 190.96, 33.6], ["M9", 190.96, 37.6], ["M9", 190.96, 41.6], ["M9", 185.36, 29.6], ["M9", 185.36, 33.6], ["M9", 185.36, 37.6], ["M9", 185.36, 41.6], ["M9", 291.76, 29.6], ["M9", 291.76, 33.6], ["M9", 291.76, 37.6], ["M9", 291.76, 41.6], ["M9", 286.16, 29.6], ["M9", 286.16, 33.6], ["M9", 286.16, 37.6], ["M9", 286.16, 41.6], ["M9", 392.56, 29.6], ["M9", 392.56, 33.6], ["M9", 392.56, 37.6], ["M9", 392.56, 41.6], ["M9", 386.96, 29.6], ["M9", 386.96, 33.6], ["M9", 386.96, 37.6], ["M9", 386.96, 41.6], ["M9", 381.36, 29.6], ["M9", 381.36, 33.6], ["M9", 381.36, 37.6], ["M9", 381.36, 41.6], ["M9", 45.36, 79.6], ["M9", 45.36, 83.6], ["M9", 45.36, 87.6], ["M9", 45.36, 91.6], ["M9", 39.76, 79.6], ["M9", 39.76, 83.6], ["M9", 39.76, 87.6], ["M9", 39.76, 91.6], ["M9", 34.16, 79.6], ["M9", 34.16, 83.6], ["M9", 34.16, 87.6], ["M9", 34.16, 91.6], ["M9", 146.16, 79.6], ["M9", 146.16, 83.6], ["M9", 146.16, 87.6], ["M9", 146.16, 91.6], ["M9", 140.56, 79.6], ["M9", 140.56, 83.6], ["M9", 140.56, 87.6], ["M9", 140.56, 91.6], ["M9", 134.96, 79.6], ["M9", 134.96, 83.6], ["M9", 134.96, 87.6], ["M9", 134.96, 91.6], ["M9", 241.36, 79.6], ["M9", 241.36, 83.6], ["M9", 241.36, 87.6], ["M9", 241.36, 91.6], ["M9", 235.76, 79.6], ["M9", 235.76, 83.6], ["M9", 235.76, 87.6], ["M9", 235.76, 91.6], ["M9", 342.16, 79.6], ["M9", 342.16, 83.6], ["M9", 342.16, 87.6], ["M9", 342.16, 91.6], ["M9", 336.56, 79.6], ["M9", 336.56, 83.6], ["M9", 336.56, 87.6], ["M9", 336.56, 91.6], ["M9", 330.96, 79.6], ["M9", 330.96, 83.6], ["M9", 330.96, 87.6], ["M9", 330.96, 91.6], ["M9", 95.76, 129.6], ["M9", 95.76, 133.6], ["M9", 95.76, 137.6], ["M9", 95.76, 141.6], ["M9", 90.16, 129.6], ["M9", 90.16, 133.6], ["M9", 90.16, 137.6], ["M9", 90.16, 141.6], ["M9", 84.56, 129.6], ["M9", 84.56, 133.6], ["M9", 84.56, 137.6], ["M9", 84.56, 141.6], ["M9", 196.56, 129.6], ["M9", 196.56, 133.6], ["M9", 196.56, 137.6], ["M9", 196.56, 141.6], ["M9", 190.96, 129.6], ["M9", 190.96, 133.6], ["M9", 190.96, 137.6], ["M9", 190.96, 141.6], ["M9", 185.36, 129.6], ["M9", 185.36, 133.6], ["M9", 185.36, 137.6], ["M9", 185.36, 141.6], ["M9", 291.76, 129.6], ["M9", 291.76, 133.6], ["M9", 291.76, 137.6], ["M9", 291.76, 141.6], ["M9", 286.16, 129.6], ["M9", 286.16, 133.6], ["M9", 286.16, 137.6], ["M9", 286.16, 141.6], ["M9", 392.56, 129.6], ["M9", 392.56, 133.6], ["M9", 392.56, 137.6], ["M9", 392.56, 141.6], ["M9", 386.96, 129.6], ["M9", 386.96, 133.6], ["M9", 386.96, 137.6], ["M9", 386.96, 141.6], ["M9", 381.36, 129.6], ["M9", 381.36, 133.6], ["M9", 381.36, 137.6], ["M9", 381.36, 141.6], ["M9", 45.36, 179.6], ["M9", 45.36, 183.6], ["M9", 45.36, 187.6], ["M9", 45.36, 191.6], ["M9", 39.76, 179.6], ["M9", 39.76, 183.6], ["M9", 39.76, 187.6], ["M9", 39.76, 191.6], ["M9", 34.16, 179.6], ["M9", 34.16, 183.6], ["M9", 34.16, 187.6], ["M9", 34.16, 191.6], ["M9", 146.16, 179.6], ["M9", 146.16, 183.6], ["M9", 146.16, 187.6], ["M9", 146.16, 191.6], ["M9", 140.56, 179.6], ["M9", 140.56, 183.6], ["M9", 140.56, 187.6], ["M9", 140.56, 191.6], ["M9", 134.96, 179.6], ["M9", 134.96, 183.6], ["M9", 134.96, 187.6], ["M9", 134.96, 191.6], ["M9", 241.36, 179.6], ["M9", 241.36, 183.6], ["M9", 241.36, 187.6], ["M9", 241.36, 191.6], ["M9", 235.76, 179.6], ["M9", 235.76, 183.6], ["M9", 235.76, 187.6], ["M9", 235.76, 191.6], ["M9", 342.16, 179.6], ["M9", 342.16, 183.6], ["M9", 342.16, 187.6], ["M9", 342.16, 191.6], ["M9", 336.56, 179.6], ["M9", 336.56, 183.6], ["M9", 336.56, 187.6], ["M9", 336.56, 191.6], ["M9", 330.96, 179.6], ["M9", 330.96, 183.6], ["M9", 330.96, 187.6], ["M9", 330.96, 191.6], ["M9", 95.76, 229.6], ["M9", 95.76, 233.6], ["M9", 95.76, 237.6], ["M9", 95.76, 241.6], ["M9", 90.16, 229.6], ["M9", 90.16, 233.6], ["M9", 90.16, 237.6], ["M9", 90.16, 241.6], ["M9", 84.56, 229.6], ["M9", 84.56, 233.6], ["M9", 84.56, 237.6], ["M9", 84.56, 241.6], ["M9", 196.56, 229.6], ["M9", 196.56, 233.6], ["M9", 196.56, 237.6], ["M9", 196.56, 241.6], ["M9", 190.96, 229.6], ["M9", 190.96, 233.6], ["M9", 190.96, 237.6], ["M9", 190.96, 241.6], ["M9", 185.36, 229.6], ["M9", 185.36, 233.6], ["M9", 185.36, 237.6], ["M9", 185.36, 241.6], ["M9", 291.76, 229.6], ["M9", 291.76, 233.6], ["M9", 291.76, 237.6], ["M9", 291.76, 241.6], ["M9", 286.16, 229.6], ["M9", 286.16, 233.6], ["M9", 286.16, 237.6], ["M9", 286.16, 241.6], ["M9", 392.56, 229.6], ["M9", 392.56, 233.6], ["M9", 392.56, 237.6], ["M9", 392.56, 241.6], ["M9", 386.96, 229.6], ["M9", 386.96, 233.6], ["M9", 386.96, 237.6], ["M9", 386.96, 241.6], ["M9", 381.36, 229.6], ["M9", 381.36, 233.6], ["M9", 381.36, 237.6], ["M9", 381.36, 241.6], ["M9", 45.36, 279.6], ["M9", 45.36, 283.6], ["M9", 45.36, 287.6], ["M9", 45.36, 291.6], ["M9", 39.76, 279.6], ["M9", 39.76, 283.6], ["M9", 39.76, 287.6], ["M9", 39.76, 291.6], ["M9", 34.16, 279.6], ["M9", 34.16, 283.6], ["M9", 34.16, 287.6], ["M9", 34.16, 291.6], ["M9", 146.16, 279.6], ["M9", 146.16, 283.6], ["M9", 146.16, 287.6], ["M9", 146.16, 291.6], ["M9", 140.56, 279.6], ["M9", 140.56, 283.6], ["M9", 140.56, 287.6], ["M9", 140.56, 291.6], ["M9", 134.96, 279.6], ["M9", 134.96, 283.6], ["M9", 134.96, 287.6], ["M9", 134.96, 291.6], ["M9", 241.36, 279.6], ["M9", 241.36, 283.6], ["M9", 241.36, 287.6], ["M9", 241.36, 291.6], ["M9", 235.76, 279.6], ["M9", 235.76, 283.6], ["M9", 235.76, 287.6], ["M9", 235.76, 291.6], ["M9", 342.16, 279.6], ["M9", 342.16, 283.6], ["M9", 342.16, 287.6], ["M9", 342.16, 291.6], ["M9", 336.56, 279.6], ["M9", 336.56, 283.6], ["M9", 336.56, 287.6], ["M9", 336.56, 291.6], ["M9", 330.96, 279.6], ["M9", 330.96, 283.6], ["M9", 330.96, 287.6], ["M9", 330.96, 291.6], ["M9", 95.76, 329.6], ["M9", 95.76, 333.6], ["M9", 95.76, 337.6], ["M9", 95.76, 341.6], ["M9", 90.16, 329.6], ["M9", 90.16, 333.6], ["M9", 90.16, 337.6], ["M9", 90.16, 341.6], ["M9", 84.56, 329.6], ["M9", 84.56, 333.6], ["M9", 84.56, 337.6], ["M9", 84.56, 341.6], ["M9", 196.56, 329.6], ["M9", 196.56, 333.6], ["M9", 196.56, 337.6], ["M9", 196.56, 341.6], ["M9", 190.96, 329.6], ["M9", 190.96, 333.6], ["M9", 190.96, 337.6], ["M9", 190.96, 341.6], ["M9", 185.36, 329.6], ["M9", 185.36, 333.6], ["M9", 185.36, 337.6], ["M9", 185.36, 341.6], ["M9", 291.76, 329.6], ["M9", 291.76, 333.6], ["M9", 291.76, 337.6], ["M9", 291.76, 341.6], ["M9", 286.16, 329.6], ["M9", 286.16, 333.6], ["M9", 286.16, 337.6], ["M9", 286.16, 341.6], ["M9", 392.56, 329.6], ["M9", 392.56, 333.6], ["M9", 392.56, 337.6], ["M9", 392.56, 341.6], ["M9", 386.96, 329.6], ["M9", 386.96, 333.6], ["M9", 386.96, 337.6], ["M9", 386.96, 341.6], ["M9", 381.36, 329.6], ["M9", 381.36, 333.6], ["M9", 381.36, 337.6], ["M9", 381.36, 341.6], ["M9", 45.36, 379.6], ["M9", 45.36, 383.6], ["M9", 45.36, 387.6], ["M9", 45.36, 391.6], ["M9", 39.76, 379.6], ["M9", 39.76, 383.6], ["M9", 39.76, 387.6], ["M9", 39.76, 391.6], ["M9", 34.16, 379.6], ["M9", 34.16, 383.6], ["M9", 34.16, 387.6], ["M9", 34.16, 391.6], ["M9", 146.16, 379.6], ["M9", 146.16, 383.6], ["M9", 146.16, 387.6], ["M9", 146.16, 391.6], ["M9", 140.56, 379.6], ["M9", 140.56, 383.6], ["M9", 140.56, 387.6], ["M9", 140.56, 391.6], ["M9", 134.96, 379.6], ["M9", 134.96, 383.6], ["M9", 134.96, 387.6], ["M9", 134.96, 391.6], ["M9", 241.36, 379.6], ["M9", 241.36, 383.6], ["M9", 241.36, 387.6], ["M9", 241.36, 391.6], ["M9", 235.76, 379.6], ["M9", 235.76, 383.6], ["M9", 235.76, 387.6], ["M9", 235.76, 391.6], ["M9", 342.16, 379.6], ["M9", 342.16, 383.6], ["M9", 342.16, 387.6], ["M9", 342.16, 391.6], ["M9", 336.56, 379.6], ["M9", 336.56, 383.6], ["M9", 336.56, 387.6], ["M9", 336.56, 391.6], ["M9", 330.96, 379.6], ["M9", 330.96, 383.6], ["M9", 330.96, 387.6], ["M9", 330.96, 391.6]]
