#!/bin/bash
# gate-level run of the cluster bench: file list, cache folder, then plusargs
list=$1
cache=$2
shift 2
exec poppy sim -nospecify --threads 1 --build-threads 1 --cache "$cache" --top ssm_cluster_tb -f "$list" "$@"
