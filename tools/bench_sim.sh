#!/usr/bin/env bash
# Four-state simulation of one bench run

set -u
filelist=$1
top=$2
seed=$3
cache=$4
shift 4

mkdir -p "$cache"
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" --threads 1 --build-threads 2 --cache "$cache" --timescale 1ns/1ps "$@"
