#!/bin/bash
cd "$(dirname "$0")/../.."
exec tests/slicer/check_release.sh 2.0 "${1:-${BUILD_DIR:-build/slicer/release20}}" clean_packets
