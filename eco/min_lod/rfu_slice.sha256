c4673acbdd3ac330e696f3fb1d9d747797b89e6efe169f7e2ad1da49265f162f  build/rfu_slice/6_final.odb
04bbe6f8c26d23638fb33aedf9776eee629ac6a5487ccd1e54c4e390f34c68fe  build/rfu_slice/6_final.def
