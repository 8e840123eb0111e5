#!/bin/bash
# Unit benches on faulty copies

scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
out=${UNIT_OUT:-$root/build/unit/selftest}
failed=""

mkdir -p "$out" || { echo "unit selftest: FAIL, cannot make $out"; exit 1; }

# Plant one fault in a copy of the RTL and the benches, then run one bench
# The bench must fail, and its verdict line must name the expected message.
plant() {
    local name=$1 bench=$2 file=$3 expression=$4 message=$5
    local work=$out/$name

    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$root/rtl" "$work/rtl"
    cp -r "$root/tests/unit" "$work/unit"
    sed -i "$expression" "$work/$file"
    if cmp -s "$root/${file/#unit/tests/unit}" "$work/$file"; then
        echo "unit selftest: $name FAIL, the line to change was not found in $file"
        failed="$failed $name"
        return
    fi

    UNIT_RTL=$work/rtl UNIT_BENCH_DIR=$work/unit UNIT_OUT=$work "$scripts/unit.sh" "$bench" > "$work/unit.log" 2>&1
    local status=$?
    grep "^unit: $bench \|^unit:   " "$work/unit.log" | head -3 | sed "s/^unit:/unit selftest: $name |/"
    if [ $status -eq 0 ]; then
        echo "unit selftest: $name FAIL, $bench passed"
        failed="$failed $name"
    elif ! grep -q "^unit: $bench FAIL.*$message\|^unit:   .*$message" "$work/unit.log"; then
        echo "unit selftest: $name FAIL, $bench failed without \"$message\""
        failed="$failed $name"
    else
        echo "unit selftest: $name PASS, $bench failed"
    fi
}

# Exponent unit
plant exponent_gate adec_exponent_tb rtl/adec_exponent.v \
    's/assign file_enable = unit_enable & write_group | reset;/assign file_enable = write_group | reset;/' \
    "written while the unit clock was stopped"
plant exponent_flag adec_exponent_tb rtl/adec_exponent.v \
    "s/read_first  <= read_offset == 8'hff;/read_first  <= next_index == 8'hff;/" \
    "bin 0:"
plant exponent_lfe adec_exponent_tb rtl/adec_exponent.v \
    "s/size_shift     <= (sec_expstr == 2'd3)/size_shift     <= (sec_chan == 3'd5) ? size_shift : (sec_expstr == 2'd3)/" \
    "ERROR chan 5"

# Stream input and frame buffer
plant frame_buffer_write adec_stream_in_tb rtl/adec_frame_buffer.v \
    "s/assign write_ready = ~read_request;/assign write_ready = 1'b1;/" \
    "ERROR word"
plant stream_cut adec_stream_in_tb rtl/adec_stream_in.v \
    "s/assign cut            = head_valid \& in_packet \& head_first;/assign cut            = head_valid \& in_packet \& head_last;/" \
    "packet dropped without a cut"

# Frame control
plant frame_ctrl_window adec_frame_ctrl_tb rtl/adec_frame_ctrl.v \
    's/assign enable_window    = reset | window_busy | (|lane_busy) | silence_waiting;/assign enable_window    = reset | window_busy | (|lane_busy);/' \
    "window gate closed with silence offered"

# Transform and window
plant window_values_gate adec_transform_tb rtl/adec_window.v \
    's/assign values_enable = unit_enable & result_valid | reset;/assign values_enable = ~unit_enable \& result_valid | reset;/' \
    "ERROR: .*adec_window.v"

# Configuration
plant config_map adec_config_tb rtl/adec_config.v \
    "s/if (data_beat & (beat_count == 2'd1))/if (data_beat \& (beat_count == 2'd2))/" \
    "ERROR map"

# Unpacker rate
plant unpacker_gain unpacker_rate_tb rtl/adec_unpack_mantissa.v \
    "s/2'd2:    gain_map <= 8'b10_10_00_00;/2'd2:    gain_map <= 8'b01_01_00_00;/" \
    "FAIL field"

# Open input port
plant open_port unpacker_rate_tb unit/unpacker_rate_tb.v \
    "/\.test_enable   (1'b0),/d" \
    "input left open: adec_frame_buffer.test_enable"

if [ -n "$failed" ]; then
    echo "unit selftest: FAIL:$failed"
    exit 1
fi
echo "unit selftest: PASS, every bench failed on its fault"
