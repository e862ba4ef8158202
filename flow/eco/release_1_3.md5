764683ccd197741a185333b9314a5534  build/corvus_ske/metal_eco/corvus_ske.def
