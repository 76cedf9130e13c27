SIM ?= poppy
PNR ?= /usr/local/bin/laypnr
CHECK_THREADS ?= 2

# simulator command of the project's own checks, up to the file list
# $(call check_simulate,TOP)
check_simulate = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --top $(1) -f

# timer command of the flat timing check, up to its script
CHECK_TIMER := $(PNR) -no_init -threads $(CHECK_THREADS) -exit
