#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py
# Generates and checks the testbench cases
# ------------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plrx_codes as codes
import plrx_formats as formats
import plrx_modem as modem

PHASES = 3
TAIL_SAMPLES = 32

# Register reset values of LOOP_GAIN and LMS_STEP
SETTINGS = {"kp_shift": 2, "ki_shift": 6, "lms_train_shift": 3, "lms_data_shift": 6}

# ------------------------------------------------------------------------------
# Tone maps, as (modulation or None) per sweep position
# ------------------------------------------------------------------------------
def uniform_pattern(modulation):
    return [modulation] * modem.TONES


def mixed_pattern():
    # period of seven, so 8PSK tones meet every nibble offset of a bank word
    cycle = [modem.PSK8, modem.PSK8, modem.QPSK, modem.BPSK, None, modem.PSK8, modem.QPSK]
    return [cycle[position % len(cycle)] for position in range(modem.TONES)]


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
def mild(seed, timing, taps, snr_db=28.0, ppm=0.0, carrier_hz=2.0):
    return {"taps": taps, "timing": timing, "ppm": ppm, "carrier_phase": 0.37 * seed,
            "carrier_hz": carrier_hz, "wander": 0.05, "wander_hz": 50.0, "gain": None,
            "snr_db": snr_db}


CASES = [
    {
        "name": "workload",
        "tones": "8PSK, 256",
        "purpose": ("Sustained workload with aligned symbols on all three phases, for the throughput "
                    "figure."),
        "phases": [
            {"pattern": uniform_pattern(modem.PSK8), "blocks": 1, "start_offset": 0, "seed": 101,
             "channel": mild(1, 0.20, [(0.0, 1.0), (1.4, 0.25j), (3.1, -0.10)])},
            {"pattern": uniform_pattern(modem.PSK8), "blocks": 1, "start_offset": 0, "seed": 102,
             "channel": mild(2, 0.55, [(0.0, 0.9), (0.8, -0.30), (2.2, 0.12j)])},
            {"pattern": uniform_pattern(modem.PSK8), "blocks": 1, "start_offset": 0, "seed": 103,
             "channel": mild(3, 0.05, [(0.0, 1.0), (2.5, 0.20 + 0.10j)])},
        ],
    },
    {
        "name": "offset_phases",
        "tones": "QPSK, 256",
        "purpose": ("Symbols of the three phases a third of a period apart (start offsets 0, 93 and "
                    "185), so sweeps start at deadlines and equalizer reads meet FFT accesses. Every "
                    "tone of phase 2 has weight 3, so its soft values are about one step from zero "
                    "and its tracking loop is never corrected, leaving the channel to the LMS update."),
        "phases": [
            {"pattern": uniform_pattern(modem.QPSK), "blocks": 1, "start_offset": 0, "seed": 201,
             "channel": mild(4, 0.30, [(0.0, 1.0), (1.1, 0.20)], snr_db=24.0)},
            {"pattern": uniform_pattern(modem.QPSK), "blocks": 1, "start_offset": 93, "seed": 202,
             "channel": mild(5, 0.70, [(0.0, 1.0), (1.9, -0.20j)], snr_db=24.0)},
            {"pattern": uniform_pattern(modem.QPSK), "blocks": 1, "start_offset": 185, "seed": 203,
             "weight": 3,
             "channel": mild(6, 0.10, [(0.0, 1.0), (0.6, 0.25)], snr_db=24.0)},
        ],
    },
    {
        "name": "mixed_maps",
        "tones": "mixed, 220",
        "purpose": ("A tone map repeating 8PSK, 8PSK, QPSK, BPSK, masked, 8PSK, QPSK over the sweep, "
                    "so 8PSK soft values straddle bank words at every offset, and a noisier channel. "
                    "In the model the noise alone gave no RS corrections before the tracking loop "
                    "began to slip (near 10 dB), so three codeword bytes (17, 130 and 249) are "
                    "altered at the transmitter after RS encoding. The RS decoder must correct "
                    "exactly three bytes, and the block must leave with dec_error 0."),
        "phases": [
            None,
            {"pattern": mixed_pattern(), "blocks": 1, "start_offset": 40, "seed": 301,
             "codeword_errors": [(17, 0x5A), (130, 0x01), (249, 0xC3)],
             "channel": mild(7, 0.40, [(0.0, 1.0), (1.6, 0.30j), (3.3, 0.15)], snr_db=14.0)},
            None,
        ],
    },
    {
        "name": "drift",
        "tones": "8PSK, 256",
        "purpose": ("A 150 ppm clock offset moves the sampling by 0.36 decimated sample over the "
                    "frame, with the matching carrier offset, and a cyclic prefix of 48 samples, so "
                    "the decimator skips 40 samples of every symbol period. The model fails this case "
                    "(uncorrectable) when the slope compensation at each sweep start is left out."),
        "phases": [
            {"pattern": uniform_pattern(modem.PSK8), "blocks": 1, "start_offset": 20, "seed": 401,
             "prefix_length": 48,
             "channel": mild(8, 0.10, [(0.0, 1.0), (1.2, 0.20)], snr_db=28.0, ppm=150.0)},
            None,
            None,
        ],
    },
    {
        "name": "stall",
        "tones": "8PSK, 256",
        "purpose": ("Three blocks on each of phases 0 and 1 for the stream-stall run. With dec_ready "
                    "low for 1.5 ms from before the end of block 0, phase 1 has no free half when its "
                    "block 2 begins, so that block is dropped whole and blocks 0 and 1 are delivered "
                    "intact. Phase 0 starts 290 samples later, so its block 2 begins after the stall "
                    "in the half that its block 0 has released, and all three of its blocks are "
                    "delivered. Phase 2 starts 390 samples after phase 1 and sends four blocks, but "
                    "its frame_blocks is 5, so block 4 begins with the padding of the last symbol. "
                    "Its blocks take halves 0, 1, 0 and 1, and a second stall that holds block 2 "
                    "until block 4 begins leaves no free half, so block 4 is dropped."),
        "phases": [
            {"pattern": uniform_pattern(modem.PSK8), "blocks": 3, "start_offset": 300, "seed": 502,
             "channel": mild(10, 0.45, [(0.0, 1.0), (1.3, 0.20j)], snr_db=28.0)},
            {"pattern": uniform_pattern(modem.PSK8), "blocks": 3, "start_offset": 10, "seed": 501,
             "channel": mild(9, 0.25, [(0.0, 1.0), (0.9, -0.20)], snr_db=28.0)},
            {"pattern": uniform_pattern(modem.PSK8), "blocks": 4, "frame_blocks": 5, "start_offset": 400,
             "seed": 503, "channel": mild(11, 0.35, [(0.0, 1.0), (1.7, 0.15j)], snr_db=28.0)},
        ],
    },
]


# ------------------------------------------------------------------------------
# Channel knowledge and weights
# ------------------------------------------------------------------------------
def noise_sigma(snr_db, taps):
    # per-tone SNR at unit channel gain, white noise through the decimator filter
    energy = float(np.sum(modem.decimator_taps() ** 2))
    tone_power = modem.TONE_AMPLITUDE ** 2
    return float(np.sqrt(tone_power * modem.TONES / (energy * 10 ** (snr_db / 10.0))))


def receive(words, start_offset, symbols, taps=None, prefix_length=modem.DEFAULT_PREFIX):
    filter_taps = None if taps is None else modem.decimator_taps(taps)
    return modem.fft_symbols(modem.decimate(words, filter_taps), start_offset, symbols, prefix_length)


def channel_knowledge(signal, origin, channel, words, start_offset, symbols, transmitted, seed, gain, prefix):
    """Per-tone response, distortion and noise, from a clean and a noise-only pass."""
    # static channel: no noise, clock offset or carrier drift
    clean = dict(channel, noise_sigma=0.0, ppm=0.0, carrier_hz=0.0, wander=0.0)
    tones = receive(modem.channel_afe(signal, origin, clean, words, np.random.default_rng(seed))[0],
                    start_offset, symbols, prefix_length=prefix)
    response = np.zeros(modem.TONES, dtype=complex)
    for index in range(2):
        used = transmitted[index] != 0
        response[used] += tones[index][used] / transmitted[index][used] / 2.0
    distortion = np.mean([np.abs(tones[index] - response * transmitted[index]) ** 2
                          for index in range(symbols)], axis=0)

    quiet = modem.channel_afe(np.zeros(4, dtype=complex), -1e6, dict(channel, gain=gain), words,
                              np.random.default_rng(seed + 1))[0]
    noise = np.mean([np.abs(tone) ** 2 for tone in receive(quiet, start_offset, symbols, prefix_length=prefix)],
                    axis=0)
    return response, distortion, noise


def tone_map_bytes(pattern, response, distortion, noise, fixed_weight=None):
    sinr = np.abs(response) ** 2 / np.maximum(distortion + noise, 1e-9)
    active_bins = [modem.SWEEP_BINS[position] for position in range(modem.TONES)
                   if pattern[position] is not None]
    reference = float(np.median(sinr[active_bins]))
    tone_map = [0] * modem.TONES
    for position, modulation in enumerate(pattern):
        k = modem.SWEEP_BINS[position]
        if modulation is None:
            tone_map[k] = modem.map_byte(0, 0, 0)
            continue
        weight = int(np.clip(np.round(16.0 * sinr[k] / reference), 0, 31))
        if fixed_weight is not None:
            weight = fixed_weight
        tone_map[k] = modem.map_byte(1, modulation, weight)
    return tone_map, sinr


# ------------------------------------------------------------------------------
# One phase of a case
# ------------------------------------------------------------------------------
def build_phase(phase, spec, words=None):
    rng = np.random.default_rng(spec["seed"])
    prefix = spec.get("prefix_length", modem.DEFAULT_PREFIX)
    channel = dict(spec["channel"])
    channel["noise_sigma"] = noise_sigma(channel["snr_db"], channel["taps"])

    block_data = [rng.integers(0, 256, codes.RS_K).tolist() for _ in range(spec["blocks"])]
    provisional = [modem.map_byte(modulation is not None, modulation or 0, 16)
                   for modulation in [spec["pattern"][(k + 128) % 256] for k in range(modem.TONES)]]
    symbols, _ = modem.frame_symbols(provisional, block_data, rng, spec.get("codeword_errors", ()))
    count = len(symbols)
    signal = modem.baseband(symbols, prefix)
    origin = modem.frame_start_time(spec["start_offset"])
    needed = (spec["start_offset"] + count * modem.symbol_period(prefix) + TAIL_SAMPLES) * modem.UPSAMPLE
    words = needed if words is None else words

    afe, gain = modem.channel_afe(signal, origin, channel, words, np.random.default_rng(spec["seed"] + 11))
    channel["gain"] = gain
    response, distortion, noise = channel_knowledge(signal, origin, channel, words, spec["start_offset"],
                                                    count, symbols, spec["seed"] + 7, gain, prefix)
    tone_map, sinr = tone_map_bytes(spec["pattern"], response, distortion, noise, spec.get("weight"))
    w_words = []
    for k in range(modem.TONES):
        active = modem.map_fields(tone_map[k])[0]
        w_value = modem.UNIT / response[k] if active and response[k] != 0 else 0.0
        w_words.append(modem.w_to_word(complex(w_value)))

    return {
        "phase": phase, "spec": spec, "block_data": block_data, "symbols": symbols, "count": count,
        "prefix": prefix, "tone_map": tone_map, "w_words": w_words, "afe": afe, "words": words,
        "needed": needed, "sinr": sinr, "channel": channel,
    }


def check_phase(built, slope_compensation=True, taps=None):
    """Receive the AFE words with the model and compare with the transmitted bytes."""
    tones = receive(built["afe"], built["spec"]["start_offset"], built["count"], taps, built["prefix"])
    w_initial = [modem.word_to_w(*pair) for pair in built["w_words"]]
    soft, rotated, _ = modem.equalize(tones, built["tone_map"], w_initial, SETTINGS,
                                      slope_compensation=slope_compensation)
    results = modem.decode_blocks(soft, len(built["block_data"]))

    # SNR over the tones that steer the loop, or over every active tone where
    # none does, from the known transmitted points
    weights = np.array([modem.map_fields(byte)[2] for byte in built["tone_map"]])
    floor = modem.LOOP_WEIGHT if weights.max() >= modem.LOOP_WEIGHT else 0
    error_power = []
    for index in range(2, built["count"]):
        used = (built["symbols"][index] != 0) & (weights >= floor)
        error_power.append(np.abs(rotated[index][used] - built["symbols"][index][used]) ** 2)
    snr_db = float(-10 * np.log10(np.mean(np.concatenate(error_power))))
    active = [k for k in range(modem.TONES) if modem.map_fields(built["tone_map"][k])[0]]
    return {
        "snr_db": snr_db,
        "corrections": [count for _, count, _ in results],
        "uncorrectable": [flag for _, _, flag in results],
        "match": [data == sent for (data, _, _), sent in zip(results, built["block_data"])],
        "weights": [modem.map_fields(built["tone_map"][k])[2] for k in active],
        "soft": soft,
    }


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
PARAMETERS = [
    ("enable", 1), ("start_offset", 4), ("prefix_length", 2), ("frame_blocks", 2),
    ("afe_words", 8), ("stream_words", 4), ("frame_symbols", 2), ("loop_kp", 1),
    ("loop_ki", 1), ("lms_step_train", 1), ("lms_step_data", 1),
]


def write_phase(folder, phase, built, words):
    if built is None:
        values = {"enable": 0, "start_offset": 0, "prefix_length": modem.DEFAULT_PREFIX,
                  "frame_blocks": 0, "afe_words": words, "stream_words": 0, "frame_symbols": 0}
        silent = {"gain": 7, "noise_sigma": 2.0 ** (5 - modem.DECIMATOR_SHIFT)}
        afe = modem.channel_afe(np.zeros(4, dtype=complex), -1e6, silent, words,
                                np.random.default_rng(900 + phase))[0]
        channel = [formats.channel_word(0, 0, 0)] * modem.TONES
        stream = []
    else:
        values = {"enable": 1, "start_offset": built["spec"]["start_offset"],
                  "prefix_length": built["prefix"], "frame_blocks": built["spec"].get("frame_blocks", len(built["block_data"])),
                  "afe_words": words, "stream_words": formats.WORDS_PER_BLOCK * len(built["block_data"]),
                  "frame_symbols": built["count"]}
        afe = built["afe"]
        channel = [formats.channel_word(built["tone_map"][k], *built["w_words"][k]) for k in range(modem.TONES)]
        stream = []
        for data in built["block_data"]:
            stream.extend(formats.stream_hex(word) for word in formats.stream_words(data, phase, False))
    values.update({"loop_kp": SETTINGS["kp_shift"], "loop_ki": SETTINGS["ki_shift"],
                   "lms_step_train": SETTINGS["lms_train_shift"], "lms_step_data": SETTINGS["lms_data_shift"]})

    formats.write_hex(os.path.join(folder, f"afe_p{phase}.hex"), afe, 5)
    formats.write_hex(os.path.join(folder, f"channel_p{phase}.hex"), channel, 12)
    formats.write_hex(os.path.join(folder, f"stream_p{phase}.hex"), stream or [0], 10)
    formats.write_hex(os.path.join(folder, f"params_p{phase}.hex"),
                      [values[name] for name, _ in PARAMETERS],
                      max(digits for _, digits in PARAMETERS),
                      [name for name, _ in PARAMETERS])


def straddles(tone_map, blocks_symbols):
    """8PSK tones whose three soft values cross a bank word, over the frame."""
    count = 0
    arrival = 0
    for _ in range(blocks_symbols):
        for position in range(modem.TONES):
            active, modulation, _ = modem.map_fields(tone_map[modem.SWEEP_BINS[position]])
            if not active:
                continue
            if modulation == modem.PSK8 and arrival % 16 >= 14:
                count += 1
            arrival += modem.BITS_PER_TONE[modulation]
    return count


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def run_case(case, output, cross_taps=0):
    built = [build_phase(phase, spec) if spec else None for phase, spec in enumerate(case["phases"])]
    words = max(item["needed"] for item in built if item)
    built = [build_phase(phase, spec, words) if spec else None for phase, spec in enumerate(case["phases"])]

    rows = []
    for phase, item in enumerate(built):
        if item is None:
            continue
        result = check_phase(item)
        row = {"case": case["name"], "phase": phase, "symbols": item["count"],
               "blocks": len(item["block_data"]), "snr_db": result["snr_db"],
               "corrections": result["corrections"], "uncorrectable": result["uncorrectable"],
               "match": result["match"], "low_weights": sum(1 for w in result["weights"] if w < modem.LOOP_WEIGHT),
               "straddles": straddles(item["tone_map"], item["count"] - 2)}
        row["block_end"] = block_end_symbols(item)
        row["gain"] = item["channel"]["gain"]
        row["start_offset"] = item["spec"]["start_offset"]
        if case["name"] == "drift":
            without = check_phase(item, slope_compensation=False)
            row["without_slope"] = (without["corrections"], without["uncorrectable"], without["match"])
        if cross_taps:
            crossed = check_phase(item, taps=cross_taps)
            row["cross"] = "decoded" if all(crossed["match"]) else "FAILED"
            row["loop"] = max(result["weights"]) >= modem.LOOP_WEIGHT
        rows.append(row)

    if output:
        folder = os.path.join(output, case["name"])
        os.makedirs(folder, exist_ok=True)
        for phase, item in enumerate(built):
            write_phase(folder, phase, item, words)
    return rows, words


def block_end_symbols(built):
    """Frame symbol in which the last soft value of each block arrives."""
    width = modem.bits_per_symbol(built["tone_map"])
    return [2 + -(-codes.CODED_BITS * (block + 1) // width) - 1 for block in range(len(built["block_data"]))]


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases")
    parser.add_argument("--output", default=None, help="cases folder (omit to check only)")
    parser.add_argument("--case", action="append", help="generate only this case")
    parser.add_argument("--decimator-taps", type=int, default=modem.DECIMATOR_TAPS)
    parser.add_argument("--decimator-shift", type=int, default=modem.DECIMATOR_SHIFT)
    parser.add_argument("--cross-taps", type=int, default=31,
                        help="also receive with a decimator of this many taps (0 to skip)")
    arguments = parser.parse_args()
    modem.DECIMATOR_TAPS = arguments.decimator_taps
    modem.DECIMATOR_SHIFT = arguments.decimator_shift

    failed = False
    summary = []
    for case in CASES:
        if arguments.case and case["name"] not in arguments.case:
            continue
        rows, words = run_case(case, arguments.output, arguments.cross_taps)
        for row in rows:
            good = all(row["match"]) and not any(row["uncorrectable"])
            failed |= not good
            extra = ""
            if "without_slope" in row:
                extra += f"  without slope compensation uncorrectable {row['without_slope'][1]}"
            if "cross" in row:
                extra += f"  {arguments.cross_taps}-tap decimator {row['cross']}"
            print(f"{row['case']:14s} phase {row['phase']}  symbols {row['symbols']:2d}  "
                  f"SNR {row['snr_db']:5.1f} dB  corrections {row['corrections']}  "
                  f"uncorrectable {row['uncorrectable']}  low weights {row['low_weights']}  "
                  f"straddles {row['straddles']}  {'decoded' if good else 'FAILED'}{extra}")
        summary.append((case, rows, words))
    if arguments.output and not arguments.case:
        write_readme(arguments.output, summary, arguments)
    if failed:
        print("FAILED: a case does not decode to its bytes")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# README of the cases folder
# ------------------------------------------------------------------------------
README_HEAD = """\
==========================
Awaji-PLRX Testbench Cases
==========================

Every case folder below is generated by the reference model and must not be
edited by hand. The files of the project's own checks that are written by hand
to show a check failing lie in bad/, which has a README of its own. The case
folders are rebuilt with ``make -f model/cases.mk cases`` from the
repository root, which runs ``python3 model/gen_cases.py --output tests/cases``.
The generator transmits each frame through the model's channel, receives the
resulting AFE words with the model's own receiver and writes the files only
after every block has decoded to its transmitted bytes. It exits non-zero
otherwise.

1. Files
========

Each case has a folder of its own with four files per phase p (0 to 2), as
listed in this table. Every phase of a case has the same number of AFE words,
because the three lanes share one frame lane. A phase that the case does not
use has enable 0, noise-only AFE words at gain code 7, an all-zero channel
array and a single zero stream word that is not counted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - afe_pP.hex
     - One AFE word per line, 5 hex digits, {gain[3:0], sample[15:0]}, word 0 first
   * - channel_pP.hex
     - 256 channel words, line k for tone k, 12 hex digits, {map[7:0], W imaginary[19:0], W real[19:0]}
   * - stream_pP.hex
     - Expected stream words of the phase in frame order, 10 hex digits,
       {error, last, phase[1:0], keep[3:0], data[31:0]}
   * - params_pP.hex
     - Parameters, one hex constant per line in the order of the table in section 2

2. Parameters
=============

The parameter file holds the values in this table, one per line, each with
its name as a comment.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Line
     - Name
     - Meaning
   * - 0
     - enable
     - 1 if the phase carries a frame
   * - 1
     - start_offset
     - PHASE_TIMING start_offset, decimated samples
   * - 2
     - prefix_length
     - PHASE_TIMING prefix_length
   * - 3
     - frame_blocks
     - PHASE_TIMING frame_blocks
   * - 4
     - afe_words
     - Number of lines of afe_pP.hex
   * - 5
     - stream_words
     - Number of expected stream words (60 per block)
   * - 6
     - frame_symbols
     - Symbols of the frame, training symbols included
   * - 7
     - loop_kp
     - LOOP_GAIN loop_kp used by the model
   * - 8
     - loop_ki
     - LOOP_GAIN loop_ki used by the model
   * - 9
     - lms_step_train
     - LMS_STEP lms_step_train used by the model
   * - 10
     - lms_step_data
     - LMS_STEP lms_step_data used by the model

3. Alignment
============

The cases assume the relation of AFE words to symbols that the interface
specification gives for a bench that arms every used phase before the first
word after reset. The mixer index n and the word index of afe_pP.hex are the
same, decimated sample m is the filter output at word 4m + 3, and symbol 0
begins with sample start_offset. The receive window of each symbol is placed
5 samples ahead of the end of the cyclic prefix for the model's decimator, so
a decimator whose delay differs from it by up to about 4 samples still sees
no intersymbol interference. A different delay is absorbed by the tracking
loop as a phase slope. The expected stream holds the transmitted data bytes,
so a bench checks every block of a phase in frame order and checks order only
within a phase.

"""

README_MODEL = """\
5. Reference Model
==================

The model is written in Python with NumPy, in model/. The parts in this table
are bit-exact, and the RTL and the testbench can be checked against them
directly. ``python3 model/selftest.py`` runs the model's own tests.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Model
   * - RS(255,239) encoder and decoder
     - rs_encode, rs_decode (Berlekamp-Massey, Chien, Forney), in plrx_codes.py
   * - Convolutional encoder
     - conv_encode, K = 7, 171 and 133 octal, c0 then c1
   * - Viterbi decoder
     - viterbi_decode, 64 states, branch cost 7 - s for an expected 0 and
       7 + s for an expected 1, ties kept by the predecessor whose oldest bit
       is 0, traceback from state 0 over the whole block
   * - Interleaver and bank placement
     - arrival_position, bank_place, bank_image
   * - PRBS9 and constellations
     - prbs9, map_bits (Gray 8PSK table)
   * - Channel word and stream packing
     - channel_word, stream_words, stream_hex, in plrx_formats.py

The model's Viterbi decoder traces back over the whole block, while the RTL
uses a sliding traceback window, so the two can differ on a block whose soft
values are close to a decision boundary. The cases are far from that.

The decimator, the FFT, the equalizer and the demapper are computed in
floating point. The decimator is a 65-tap Kaiser-windowed low-pass filter
(beta 7, cut at 600 kHz) after the mixer, with a gain of 2^-7 at DC, so its
output is x / 128 as in the RTL decimator, rounded and saturated to 16 bits.
Its FFT is the forward DFT divided by 256. The transmitter's tone amplitude
is 320 at the decimator output for a channel gain of one, and the AGC of each
phase takes the largest gain code that keeps the frame's sample peak below
30000. With this decimator scale only gain code 0 reaches that amplitude, so
W lies near 6.4, well inside the range of its Q6.14 format (31.99994). The
equalizer sweeps in frequency order and takes these rules:

#. Every sweep position but the last advances the loop phase by the slope
   term. An active tone adds its proportional and integral corrections,
   which come from the angle between the rotated value and the decision
   (the training point in symbols 0 and 1).
#. The last position of a sweep (255) adds its proportional correction and
   sets the loop phase back by the slope term and by twice the sum of the
   slope terms that advanced it over positions 128 to 254, so the next
   sweep starts near the phase of its lowest tone. Its integral correction
   changes only the slope. Setting the phase back by 255 times the last
   slope carries that slope's noise 255 times, and in the model it left
   offset_phases, mixed_maps, drift and stall uncorrectable.
#. A tone whose weight is below 8 does not correct the loop. Tones near
   600 kHz carry little signal and the residue of the real-to-complex
   mixing, and without this rule they pull the loop off in the workload.
#. W is adapted by a normalized LMS step, W += 2^-s (decision - Z) / Y, on
   every active tone.

Soft values are the max-log likelihood ratio, scaled by 7 weight / 16 over the
squared minimum distance of the constellation, rounded and saturated to +-7.

The initial W of each tone is 2048 / H, where H is measured from the training
symbols of a noiseless pass of the static channel. The weight is 16 times the
tone's signal-to-noise-and-distortion ratio over the median of the phase's
active tones, limited to 0..31, where distortion comes from that noiseless
pass and noise from a noise-only pass. A case can instead give every active
tone of a phase one fixed weight.
"""


def write_readme(output, summary, arguments):
    lines = [README_HEAD]
    lines.append("4. Cases\n========\n\n")
    lines.append("The cases are listed in this table. SNR is measured by the model after\n"
                 "equalization against the transmitted points, over the tones of weight 8\n"
                 "or more, or over every active tone of a phase that has none. Corrections\n"
                 "are the RS corrections of each block in the model.\n"
                 "Block end gives the frame symbol in which each block's last soft value\n"
                 "arrives.\n\n")
    lines.append(".. list-table::\n   :header-rows: 1\n   :widths: 14 6 12 8 8 8 10 12 10 12\n\n")
    header = ["Case", "Phase", "Tones", "Start", "Gain", "Symbols", "SNR (dB)", "Corrections",
              "Weight < 8", "Block end"]
    lines.append("   * - " + "\n     - ".join(header) + "\n")
    for case, rows, words in summary:
        for row in rows:
            cells = [case["name"], str(row["phase"]), case["tones"], str(row["start_offset"]),
                     str(row["gain"]), str(row["symbols"]), f"{row['snr_db']:.1f}",
                     ", ".join(str(count) for count in row["corrections"]),
                     str(row["low_weights"]), ", ".join(str(symbol) for symbol in row["block_end"])]
            lines.append("   * - " + "\n     - ".join(cells) + "\n")
    lines.append("\nThe cases serve these purposes.\n\n")
    for case, rows, words in summary:
        lines.append(f"``{case['name']}`` ({words} AFE words)\n   {case['purpose']}\n\n")
    lines.append(README_MODEL)
    lines.append(f"\nThe generator was last run with a {arguments.decimator_taps}-tap decimator "
                 f"and a decimator shift of {arguments.decimator_shift}.")
    if arguments.cross_taps:
        failed = [(case["name"], row) for case, rows, _ in summary for row in rows if row.get("cross") != "decoded"]
        if not failed:
            lines.append(f" It also received every case with a {arguments.cross_taps}-tap decimator, "
                         "keeping the files, and every case decoded.")
        elif all(not row["loop"] for _, row in failed):
            names = ", ".join(f"phase {row['phase']} of {name}" for name, row in failed)
            lines.append(f" It also received every case with a {arguments.cross_taps}-tap decimator, "
                         f"keeping the files, and every case decoded except {names}. No tone of that "
                         "phase reaches the loop weight, so no tracking loop follows the group delay "
                         "of the other decimator.")
        else:
            lines.append(" A case failed with the other decimator, which is listed in the run output.")
    lines.append("\n")
    with open(os.path.join(output, "README.rst"), "w") as handle:
        handle.write("".join(lines))


if __name__ == "__main__":
    sys.exit(main())
