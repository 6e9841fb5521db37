#!/bin/bash
cd "$(dirname "$0")/../.."
exec tests/slicer/check_release.sh 2.2 "${1:-${BUILD_DIR:-build/slicer/release22}}" clean_packets
