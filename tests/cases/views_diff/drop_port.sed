/^slow  track        setup                trk_data\[3\] /d
