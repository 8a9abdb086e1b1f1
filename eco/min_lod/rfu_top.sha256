a6e5fe7a69285c57bfc9b801c636293c2912a38f0ab9a40580f6b9fa07247d90  build/rfu_top/6_final.odb
e999d8268f29dd2ade635e54e9220f7eda9d9b927ca53e5c96c92e3215b97bf6  build/rfu_top/6_final.def
dfaa1a2cda23dba2569f0bcb0761b4e4015a7c52c1b80d593e0e3aefe8195342  build/rfu_top/6_final.v
