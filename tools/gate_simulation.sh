#!/bin/bash
# gate-level benches of the scan flush and the reset check: bench top, then its file list
exec poppy sim -nospecify --threads 4 --build-threads 4 --top "$1" -f "$2"
