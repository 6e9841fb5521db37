#!/bin/bash
cd "$(dirname "$0")/../.."
exec tests/slicer/check_release.sh 1.3 "${1:-${BUILD_DIR:-build/slicer/release13}}" clean_packets
