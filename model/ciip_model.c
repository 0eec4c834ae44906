/* CIIP reference model */

#include <assert.h>
#include <stdlib.h>

#include "ciip_model.h"

/* Angle of each mode, 0 for planar and DC */
const int ciip_angle_table[CIIP_MODE_LAST + 1] = {
    0, 0,
    32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0,
    -1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32,
    -29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0,
    1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32
};

/* Inverse angle by magnitude, 0 where no mode has that angle */
const int ciip_inverse_angle_table[33] = {
    0, 16384, 8192, 5461, 4096, 0, 2731, 0, 2048, 0, 1638, 0, 1365, 0, 1170, 0,
    1024, 0, 910, 0, 819, 0, 0, 712, 0, 0, 630, 0, 0, 565, 0, 0, 512
};

/* Cubic interpolation filter by fraction */
const int ciip_filter_table[32][4] = {
    { 0, 64, 0, 0 }, { -1, 63, 2, 0 }, { -2, 62, 4, 0 }, { -2, 60, 7, -1 },
    { -2, 58, 10, -2 }, { -3, 57, 12, -2 }, { -4, 56, 14, -2 }, { -4, 55, 15, -2 },
    { -4, 54, 16, -2 }, { -5, 53, 18, -2 }, { -6, 52, 20, -2 }, { -6, 49, 24, -3 },
    { -6, 46, 28, -4 }, { -5, 44, 29, -4 }, { -4, 42, 30, -4 }, { -4, 39, 33, -4 },
    { -4, 36, 36, -4 }, { -4, 33, 39, -4 }, { -4, 30, 42, -4 }, { -4, 29, 44, -5 },
    { -4, 28, 46, -6 }, { -3, 24, 49, -6 }, { -2, 20, 52, -6 }, { -2, 18, 53, -5 },
    { -2, 16, 54, -4 }, { -2, 15, 55, -4 }, { -2, 14, 56, -4 }, { -2, 12, 57, -3 },
    { -2, 10, 58, -2 }, { -1, 7, 60, -2 }, { 0, 4, 62, -2 }, { 0, 2, 63, -1 }
};

/* Shift right rounding towards minus infinity, also for negative values */
static int floor_shift(int value, int shift)
{
    if (value >= 0)
        return value >> shift;
    return -((-value + (1 << shift) - 1) >> shift);
}

static int clip1(int value)
{
    if (value < 0)
        return 0;
    if (value > CIIP_SAMPLE_MAX)
        return CIIP_SAMPLE_MAX;
    return value;
}

static int log2_size(int size)
{
    int bits = 0;

    while ((1 << bits) < size)
        bits++;
    assert((1 << bits) == size);
    return bits;
}

int ciip_mode_from_code(int code)
{
    if (code > CIIP_MODE_LAST)
        return CIIP_MODE_PLANAR;
    return code;
}

int ciip_line_sample(const int *line, int last, int index)
{
    assert(index >= 0);
    if (index > last)
        index = last;
    return line[index];
}

/* Projected main reference ref[index] of an angular mode */
int ciip_reference(const ciip_block *block, int mode, int index)
{
    int angle = ciip_angle_table[mode];
    int vertical = mode >= 34;
    const int *main_line = vertical ? block->above : block->left;
    int main_last = vertical ? block->above_last : block->left_last;
    const int *side_line = vertical ? block->left : block->above;
    int side_last = vertical ? block->left_last : block->above_last;
    int side_length = vertical ? block->height : block->width;
    int distance;
    int inverse;

    if (index >= 0)
        return ciip_line_sample(main_line, main_last, index);

    distance = -index;
    assert(angle < 0 && distance <= side_length);
    inverse = ciip_inverse_angle_table[-angle];
    return ciip_line_sample(side_line, side_last, (distance * inverse + 256) >> 9);
}

int ciip_angular_sample(const ciip_block *block, int mode, int x, int y)
{
    int angle = ciip_angle_table[mode];
    int vertical = mode >= 34;
    int i = vertical ? x : y;
    int j = vertical ? y : x;
    int position = (j + 1) * angle;
    int offset = floor_shift(position, 5);
    int fraction = position - offset * 32;
    int sum = 0;
    int tap;

    assert(mode >= 2 && mode <= CIIP_MODE_LAST);
    for (tap = 0; tap < 4; tap++)
        sum += ciip_filter_table[fraction][tap] * ciip_reference(block, mode, i + offset + tap);
    return clip1(floor_shift(sum + 32, 6));
}

int ciip_planar_sample(const ciip_block *block, int x, int y)
{
    int width = block->planar_width;
    int height = block->planar_height;
    int top = ciip_line_sample(block->above, block->above_last, x + 1);
    int left = ciip_line_sample(block->left, block->left_last, y + 1);
    int top_right = ciip_line_sample(block->above, block->above_last, width + 1);
    int bottom_left = ciip_line_sample(block->left, block->left_last, height + 1);
    int vertical = (height - 1 - y) * top + (y + 1) * bottom_left;
    int horizontal = (width - 1 - x) * left + (x + 1) * top_right;
    int shift = log2_size(width) + log2_size(height) + 1;

    assert(x < width && y < height);
    return (vertical * width + horizontal * height + width * height) >> shift;
}

int ciip_dc_value(const ciip_block *block)
{
    int width = block->dc_width;
    int height = block->dc_height;
    int sum_top = 0;
    int sum_left = 0;
    int k;

    for (k = 1; k <= width; k++)
        sum_top += ciip_line_sample(block->above, block->above_last, k);
    for (k = 1; k <= height; k++)
        sum_left += ciip_line_sample(block->left, block->left_last, k);

    if (width == height)
        return (sum_top + sum_left + width) >> (log2_size(width) + 1);
    if (width > height)
        return (sum_top + width / 2) >> log2_size(width);
    return (sum_left + height / 2) >> log2_size(height);
}

int ciip_predict_sample(const ciip_block *block, int mode, int x, int y)
{
    if (mode == CIIP_MODE_PLANAR)
        return ciip_planar_sample(block, x, y);
    if (mode == CIIP_MODE_DC)
        return ciip_dc_value(block);
    return ciip_angular_sample(block, mode, x, y);
}

void ciip_luma_block(const ciip_cu *cu, ciip_block *block)
{
    block->above = cu->above;
    block->above_last = cu->width + cu->height;
    block->left = cu->left;
    block->left_last = cu->width + cu->height;
    block->width = cu->width;
    block->height = cu->height;
    block->planar_width = cu->width;
    block->planar_height = cu->height;
    block->dc_width = cu->width;
    block->dc_height = cu->height;
}

/* Template region, with planar on the virtual 2W x 2H block and DC on W and H */
void ciip_template_block(const ciip_cu *cu, ciip_block *block)
{
    block->above = cu->template_above;
    block->above_last = cu->width + cu->height + 4;
    block->left = cu->template_left;
    block->left_last = cu->width + cu->height + 4;
    block->width = cu->width + 2;
    block->height = cu->height + 2;
    block->planar_width = 2 * cu->width;
    block->planar_height = 2 * cu->height;
    block->dc_width = cu->width;
    block->dc_height = cu->height;
}

void ciip_chroma_block(const ciip_cu *cu, int component, ciip_block *block)
{
    int width = cu->width / 2;
    int height = cu->height / 2;

    block->above = cu->chroma_above[component];
    block->above_last = width + 1;
    block->left = cu->chroma_left[component];
    block->left_last = height + 1;
    block->width = width;
    block->height = height;
    block->planar_width = width;
    block->planar_height = height;
    block->dc_width = width;
    block->dc_height = height;
}

int ciip_template_block_count(int width, int height)
{
    return width / 8 + height / 8;
}

/* Region position (u, v) of sample index 8r + c of a template block */
void ciip_template_position(int width, int block, int index, int *u, int *v)
{
    int row = index / 8;
    int column = index % 8;

    if (block < width / 8) {
        *u = 2 + 8 * block + column;
        *v = row;
    } else {
        *u = row;
        *v = 2 + 8 * (block - width / 8) + column;
    }
}

void ciip_predict_template(const ciip_cu *cu, int mode, int blocks[][CIIP_BLOCK_SAMPLES])
{
    ciip_block block;
    int count = ciip_template_block_count(cu->width, cu->height);
    int b;
    int s;
    int u;
    int v;

    ciip_template_block(cu, &block);
    for (b = 0; b < count; b++) {
        for (s = 0; s < CIIP_BLOCK_SAMPLES; s++) {
            ciip_template_position(cu->width, b, s, &u, &v);
            blocks[b][s] = ciip_predict_sample(&block, mode, u, v);
        }
    }
}

static void hadamard8(const int *in, int *out)
{
    int a[8];
    int b[8];
    int k;

    for (k = 0; k < 4; k++) {
        a[k] = in[k] + in[k + 4];
        a[k + 4] = in[k] - in[k + 4];
    }
    for (k = 0; k < 2; k++) {
        b[k] = a[k] + a[k + 2];
        b[k + 2] = a[k] - a[k + 2];
        b[k + 4] = a[k + 4] + a[k + 6];
        b[k + 6] = a[k + 4] - a[k + 6];
    }
    for (k = 0; k < 8; k += 2) {
        out[k] = b[k] + b[k + 1];
        out[k + 1] = b[k] - b[k + 1];
    }
}

int ciip_satd(const int *predicted, const int *reconstructed)
{
    int difference[2][8];
    int row_transform[2][8];
    int sum = 0;
    int r;
    int c;

    for (r = 0; r < 2; r++)
        for (c = 0; c < 8; c++)
            difference[r][c] = predicted[8 * r + c] - reconstructed[8 * r + c];

    for (r = 0; r < 2; r++)
        hadamard8(difference[r], row_transform[r]);

    for (c = 0; c < 8; c++) {
        sum += abs(row_transform[0][c] + row_transform[1][c]);
        sum += abs(row_transform[0][c] - row_transform[1][c]);
    }
    return (sum + 2) >> 2;
}

int ciip_template_cost(const int predicted[][CIIP_BLOCK_SAMPLES],
                       const int reconstructed[][CIIP_BLOCK_SAMPLES], int count)
{
    int cost = 0;
    int b;

    for (b = 0; b < count; b++)
        cost += ciip_satd(predicted[b], reconstructed[b]);
    return cost;
}

/* Best two over the list in order, the earlier mode winning ties */
void ciip_best_two(ciip_decision *decision)
{
    int n;

    decision->c1 = CIIP_COST_INITIAL;
    decision->c2 = CIIP_COST_INITIAL;
    decision->m1 = CIIP_MODE_PLANAR;
    decision->m2 = CIIP_MODE_PLANAR;
    for (n = 0; n < decision->mode_count; n++) {
        int cost = decision->cost[n];
        int mode = decision->mode[n];

        if (cost < decision->c1) {
            decision->c2 = decision->c1;
            decision->m2 = decision->m1;
            decision->c1 = cost;
            decision->m1 = mode;
        } else if (cost < decision->c2) {
            decision->c2 = cost;
            decision->m2 = mode;
        }
    }
    decision->valid2 = decision->mode_count >= 2;
}

/* Fusion weights in sixty-fourths, w1 = 64 when m1 is used alone */
void ciip_fuse(ciip_decision *decision, int fuse_enable)
{
    int c1 = decision->c1;
    int c2 = decision->c2;

    decision->fused = fuse_enable && decision->valid2 && c2 < 2 * c1;
    if (decision->fused) {
        decision->w1 = (64 * c2 + (c1 + c2) / 2) / (c1 + c2);
        decision->w2 = 64 - decision->w1;
        decision->cost_intra = (decision->w1 * c1 + decision->w2 * c2 + 32) >> 6;
    } else {
        decision->w1 = 64;
        decision->w2 = 0;
        decision->cost_intra = c1;
    }
}

int ciip_blend_weight(int cost_intra, int cost_inter, int weight_force)
{
    int total = cost_intra + cost_inter;
    int weight = 1;
    int k;

    if (weight_force != 0)
        return weight_force;
    if (total == 0)
        return 4;
    for (k = 1; k <= 6; k++)
        if ((2 * k + 1) * total <= 16 * cost_inter)
            weight++;
    return weight;
}

void ciip_decide(const ciip_cu *cu, ciip_decision *decision)
{
    int predicted[CIIP_MAX_BLOCKS][CIIP_BLOCK_SAMPLES];
    int count = ciip_template_block_count(cu->width, cu->height);
    int n;

    /* Cost every listed mode */
    decision->mode_count = cu->mode_count;
    for (n = 0; n < cu->mode_count; n++) {
        decision->mode[n] = ciip_mode_from_code(cu->modes[n]);
        ciip_predict_template(cu, decision->mode[n], predicted);
        decision->cost[n] = ciip_template_cost((const int (*)[CIIP_BLOCK_SAMPLES])predicted,
                                               (const int (*)[CIIP_BLOCK_SAMPLES])cu->recon_template,
                                               count);
    }

    /* Select, fuse and weigh */
    ciip_best_two(decision);
    ciip_fuse(decision, cu->fuse_enable);
    decision->cost_inter = ciip_template_cost((const int (*)[CIIP_BLOCK_SAMPLES])cu->inter_template,
                                              (const int (*)[CIIP_BLOCK_SAMPLES])cu->recon_template,
                                              count);
    decision->weight = ciip_blend_weight(decision->cost_intra, decision->cost_inter,
                                         cu->weight_force);
}

static int blend(int weight, int intra, int inter)
{
    return (weight * intra + (8 - weight) * inter + 4) >> 3;
}

void ciip_run(const ciip_cu *cu, ciip_result *result)
{
    ciip_decision *decision = &result->decision;
    ciip_block block;
    int width = cu->width;
    int height = cu->height;
    int x;
    int y;
    int component;

    ciip_decide(cu, decision);

    /* Predict and blend luma */
    ciip_luma_block(cu, &block);
    for (y = 0; y < height; y++) {
        for (x = 0; x < width; x++) {
            int first = ciip_predict_sample(&block, decision->m1, x, y);
            int intra = first;

            if (decision->fused) {
                int second = ciip_predict_sample(&block, decision->m2, x, y);

                intra = (decision->w1 * first + decision->w2 * second + 32) >> 6;
            }
            result->intra_luma[y * width + x] = intra;
            result->luma[y * width + x] = blend(decision->weight, intra,
                                                cu->inter_luma[y * width + x]);
        }
    }

    /* Predict and blend chroma with planar */
    for (component = 0; component < 2; component++) {
        ciip_chroma_block(cu, component, &block);
        for (y = 0; y < height / 2; y++) {
            for (x = 0; x < width / 2; x++) {
                int index = y * (width / 2) + x;
                int intra = ciip_planar_sample(&block, x, y);

                result->intra_chroma[component][index] = intra;
                result->chroma[component][index] = blend(decision->weight, intra,
                                                         cu->inter_chroma[component][index]);
            }
        }
    }
}
