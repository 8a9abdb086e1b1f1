# Simulator and layout tool behind the project's own checks (mk/checks.mk)

# Four-state simulation; the check scripts fill in {top}, {files} and {out}
CHECK_SIM = poppy sim --threads 2 --build-threads 2 -nospecify --cache {out}/cache --top {top} -f {files}

# Netlists written from a layout DEF, and flat timing
CHECK_PNR_RUN = laypnr -no_init -no_splash -threads 2 -exit
